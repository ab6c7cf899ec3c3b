{
  "top": "rtmr_slice",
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
    "rtl/slice/tx_realign.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "tx_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtmr_slice_tb",
    "files": [
      "tb/rtmr_slice_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=offsets",
      "+test=limits",
      "+test=resets",
      "+test=framing",
      "+test=poison",
      "+test=registers",
      "+test=restart_request",
      "+test=run_lost"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rtmr_ref.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rtmr_slice_func.sdc"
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
