First sign-off run at both levels
=================================

Run route-3 (sources of commit 1341825) took both levels through the flow to
GDS on 8 threads, and ``signoff run`` judged each level in full, in both modes
(``signoff run signoff/rtmr_slice.toml -j 4``, then the top with ``-j 6``).
Neither level is signed off.

Slice
-----

The slice routed to no marker in eight passes and passed 26 of 29 checks::

    SIGNOFF FAIL rtmr_slice (not signed off): 26 passed; failed: rtl, electrical, record
    PASS  slack        42 of 42 items passed, 132 s
    PASS  ir           2 of 2 items passed, 321 s
    PASS  drc          3 of 3 items passed, 495 s
    FAIL  rtl          4 of 6 items passed, 534 s
            fail registers: 165 of 2922 registers' next states differ from the RTL: ...
    FAIL  electrical   12 of 13 items passed, 132 s
            fail port_buffers: 15 ports meet logic with no buffer or pad between: comp_dec_adj[0], ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup slack, SS
     - +15.8 ps
     - +108.6 ps
   * - hold slack, FF
     - +7.4 ps
     - +3.8 ps
   * - hold slack, SS
     - +4.6 ps
     - +40.8 ps
   * - clock skew (the command's figure)
     - 54.9 ps
     - 74.7 ps
   * - static IR drop
     - 0.71% (limit 0.8%)
     - 21.3% (limit 1.7%)
   * - router markers, DRC markers judged
     - 0, 0
     - 0, 27,084
   * - power on the bench workload
     - 13.2 mW, 5.6 mW of it in the macros
     - 108.6 mW
   * - utilization of the core
     - 55.6%
     - 84.4% with the slices
   * - die
     - 192.35 x 32.94 um, 6,336 um2
     - 202.35 x 303.52 um, 61,417 um2, aspect 1.500

The ``rtl`` check fails because synthesis recodes the state machines (the
2-bit lock state of ``rx_align`` comes out as three flops), so the registers
behind them have no partner in the RTL. ``equiv``, which compares the final
netlist with the synthesized one, passes. The fix is synthesis without FSM
recoding, which remakes every stage. The port buffers are missing at 15 slice
ports, because only the top's floorplan buffers its ports so far. The
``record`` check failed for want of a row in ``runs/signoff.csv``, which a
second run with ``--record`` wrote.

The IR drop figures come from the feed points of the worst of the eight slice
contexts (``u_slice_0``, 10.4 um of M5 from a feed row) and rest on the
specification's macro power estimates.

Top
---

The top routed to no marker in five passes and passed 21 checks::

    SIGNOFF FAIL rtmr_top (not signed off): 21 passed; failed: equiv, rtl, ir, drc, clocks, electrical, sdc, levels, record
    FAIL  ir           0 of 2 items passed, 192 s
            fail drop/VDD: 6.8367 % (at most 1.7), 47.9 mV at clkbuf_3_1_0_tx_clk_regs (88.182, 112.32)
            fail drop/VSS: 21.341 % (at most 1.7), 149 mV at delaybuf_1_ (103.518, 187.65)
    drc rule/V6.S.1-2-3 26612 of 'Min. spacing between V6 : 45nm' ... stock blocks have none
    drc rule/M6.W.2 430 of 'Max. vertical width of M6 : 640nm' at (96.71, 293.87) ...

The ``sdc`` items fail as expected: the top's PHY budgets now count from the
slice registers through the insertion that the slice views carry, and the
command, which sees no register inside a hardened slice, reads the added
insertion as a looser budget. These stay as 'tool:' rows, with flat timing
standing in. The power grid's M6 to M7 via arrays break the V6 spacing rule
and the north band's M6 straps the width rule. The IR drop of 21% on VSS is
far beyond any grid fault of spacing and points to a broken VSS path in the
middle of the die; its cause was not found in this run. The ``equiv`` and
``rtl`` failures at the slices' ``scan_in[1]`` come from the transmit chains
stitched through each slice pair after synthesis, and the ``levels`` check
fails because the slice has not passed. Every open item stands in
``signoff/pending`` with its figure and cause.

Coverage gaps
-------------

Coverage passed at both levels in these runs: 96.1% of lines and 93.3% of
branches in the slice, 98.5% and 98.7% at the top. The points that no bench
reached are these.

.. list-table::
   :header-rows: 1

   * - Place
     - Not reached
   * - ``gf_log_rom``, 48 lines
     - log table entries of field elements that no single-symbol error in the
       cases produces
   * - ``rtmr_reset_sync``, line 22
     - the ``test_mode`` side of the reset bypass, which only scan uses
   * - ``eb_ctrl``, line 307
     - a second restart cause in the cycle that the first one is taken
   * - ``slice_counter``, line 34
     - the branch taken when the counter is full
   * - ``tx_realign``, lines 292, 465 and 506
     - an adjustment armed for the following ordered set, a removal of five
       bytes, and a delete of a head part that the trim leaves whole; the top
       bench reaches lines 292 and 506, and neither bench line 465
   * - ``rtmr_cfg_decoder``, line 234
     - the default arm of the decoder's state machine, which no state reaches
   * - ``rtmr_comp_arb``, lines 183 to 283
     - a lane leaving the pair while the arbiter waits for its partner, and the
       branches of a response that follow from it

The cases behind the arbiter lines were read from the RTL but not worked out
further, and none has a test yet.

Not run
-------

Coverage and mutants were run by these sign-off runs and passed at both
levels. The project's own scripts ran on the routed databases by
``make check-all``; their results are in the README. No ECO was run.
