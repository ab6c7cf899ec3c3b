{
  "top": "rtmr_top",
  "files": [
    "rtl/common/rtmr_clock_gate.v",
    "rtl/common/rtmr_reset_sync.v",
    "rtl/common/rtmr_sram_32x46.v",
    "rtl/common/rtmr_sram_64x64.v",
    "rtl/common/rtmr_sync.v",
    "rtl/common/rtmr_tie_block.v",
    "rtl/slice/comp_client.v",
    "rtl/slice/corr_log.v",
    "rtl/slice/crc32_next_16.v",
    "rtl/slice/crc32_next_40.v",
    "rtl/slice/eb_ctrl.v",
    "rtl/slice/gf_log_rom.v",
    "rtl/slice/gf_mul.v",
    "rtl/slice/gf_square.v",
    "rtl/slice/rs_parity_next_40.v",
    "rtl/slice/rs_parity_next_48.v",
    "rtl/slice/rtmr_slice.v",
    "rtl/slice/rx_align.v",
    "rtl/slice/rx_check.v",
    "rtl/slice/rx_correct.v",
    "rtl/slice/rx_crc_delta.v",
    "rtl/slice/rx_decode.v",
    "rtl/slice/rx_symbol_rom.v",
    "rtl/slice/rx_syndrome_next.v",
    "rtl/slice/slice_counter.v",
    "rtl/slice/slice_regs.v",
    "rtl/slice/tx_encode.v",
    "rtl/slice/tx_realign.v",
    "rtl/top/rtmr_cfg_decoder.v",
    "rtl/top/rtmr_comp_arb.v",
    "rtl/top/rtmr_reg_hop.v",
    "rtl/top/rtmr_status.v",
    "rtl/top/rtmr_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "a_rx_clk_00",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "a_rx_clk_01",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "b_rx_clk_00",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "b_rx_clk_01",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "a_rx_clk_10",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "a_rx_clk_11",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "b_rx_clk_10",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "b_rx_clk_11",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "a_rx_rst_n_00",
      "active": "low",
      "sync": false
    },
    {
      "port": "a_rx_rst_n_01",
      "active": "low",
      "sync": false
    },
    {
      "port": "b_rx_rst_n_00",
      "active": "low",
      "sync": false
    },
    {
      "port": "b_rx_rst_n_01",
      "active": "low",
      "sync": false
    },
    {
      "port": "a_rx_rst_n_10",
      "active": "low",
      "sync": false
    },
    {
      "port": "a_rx_rst_n_11",
      "active": "low",
      "sync": false
    },
    {
      "port": "b_rx_rst_n_10",
      "active": "low",
      "sync": false
    },
    {
      "port": "b_rx_rst_n_11",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtmr_top_tb",
    "files": [
      "tb/rtmr_top_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_known.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=skp_range",
      "+test=offsets",
      "+test=pair_skew",
      "+test=poison",
      "+test=rx_reset",
      "+test=reset",
      "+test=framing",
      "+test=registers",
      "+test=buffer_limits",
      "+test=run_lost"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rtmr_ref.py",
  "macros": [
    "rtmr_slice",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rtmr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
