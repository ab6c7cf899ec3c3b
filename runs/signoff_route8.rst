Sign-off of route-7 and route-8
================================

The route-7 slice was signed off with the configuration of commit 56c652c, and
the route-8 top, which holds the route-7 slice, with that of commit ff25b41.
The slice run used 4 threads and the top run 6, on the development build. The lines below are
the command's own verdict lines, with the item lines of what did not pass.

rtmr_slice
----------

::

    signoff 1.6d: rtmr_slice (block, asap7); logs in /var/cache/garua-rtmr/build/signoff/rtmr_slice
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 17 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  lvs          7 of 7 items passed, 99 s
    PASS  parasitics   3 of 3 items passed, 201 s
    PASS  slack        42 of 42 items passed, 202 s
    PASS  electrical   13 of 13 items passed, 202 s
    PASS  corners      11 of 11 items passed, 202 s
    PASS  power        4 of 4 items passed, 229 s
    PASS  crossings    8 of 8 items passed, 248 s
    PASS  rtl          7 of 7 items passed, 253 s
    PASS  bench        14 of 14 items passed, 303 s
    PASS  constrained  19 of 19 items passed, 326 s
    PASS  clocks       16 of 16 items passed, 326 s
    PASS  exceptions   3 of 3 items passed, 326 s
    PASS  sdc          23 of 23 items passed, 326 s
    PASS  coverage     3 of 3 items passed, 332 s
    PASS  macros       11 of 11 items passed, 334 s
    PASS  routing      6 of 6 items passed, 361 s
    PASS  ir           2 of 2 items passed, 392 s
    PASS  gatesim      20 of 20 items passed, 478 s
    PASS  drc          3 of 3 items passed, 574 s
    PASS  mutants      2 of 2 items passed, 627 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rtmr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

rtmr_top
--------

::

    signoff 1.6d: rtmr_top (block, asap7); logs in /var/cache/garua-rtmr/build/signoff/rtmr_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  design       14 of 14 items passed, 35 s
    PASS  parasitics   3 of 3 items passed, 49 s
    PASS  slack        36 of 36 items passed, 50 s
    PASS  electrical   13 of 13 items passed, 50 s
    PASS  corners      11 of 11 items passed, 51 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  crossings    4 of 4 items passed, 74 s
    PASS  clocks       10 of 10 items passed, 112 s
    PASS  constrained  19 of 19 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  exceptions   3 of 3 items passed, 129 s
    PASS  placement    4 of 4 items passed, 149 s
    OPEN  sdc          26 of 30 items passed, 156 s
            fail input_delay/func: a_rx_data_00[0], a_rx_data_00[10], a_rx_data_00[11] and 317 more: [0.1713, 0.5506] ns against the mean clock arrival at SS (min at most 0, max at least 0.35); scan_in[0], scan_in[1], scan_in[2] and 5 more: [0.1713, 0.4006] ns against the mean clock arrival at SS (min at most 0, max at least 0.2) [open: tool: the command counts the PHY input budget from the slice's clock pin, since it sees no register inside a hardened slice, and reads the insertion that the SDC adds (146 to 168 ps) as a looser budget; flat timing (tests/checks/flat_timing.sh) stands in and counts from the slice registers]
            fail output_delay/func: a_tx_data_00[0], a_tx_data_00[10], a_tx_data_00[11] and 37 more: [0.0371, 0.4085] ns against the mean clock arrival at SS (min at most 0, max at least 0.4); a_tx_data_01[0], a_tx_data_01[10], a_tx_data_01[11] and 37 more: [0.03726, 0.4087] ns against the mean clock arrival at SS (min at most 0, max at least 0.4); a_tx_data_10[0], a_tx_data_10[10], a_tx_data_10[11] and 37 more: [0.02491, 0.3963] ns against the mean clock arrival at SS (min at most 0, max at least 0.4); a_tx_data_11[0], a_tx_data_11[10], a_tx_data_11[11] and 37 more: [0.02475, 0.3962] ns against the mean clock arrival at SS (min at most 0, max at least 0.4); and 5 more [open: tool: the command counts the PHY output budget from the mean of the top's own tx_clk flops, since it sees no register inside a hardened slice; flat timing stands in]
            fail input_delay/shift: a_rx_data_00[0], a_rx_data_00[10], a_rx_data_00[11] and 317 more: [0.1713, 0.5506] ns against the mean clock arrival at SS (min at most 0, max at least 0.35); scan_in[0], scan_in[1], scan_in[2] and 5 more: [0.1713, 0.4006] ns against the mean clock arrival at SS (min at most 0, max at least 0.2) [open: tool: the command counts the PHY input budget from the slice's clock pin, since it sees no register inside a hardened slice, and reads the insertion that the SDC adds (146 to 168 ps) as a looser budget; flat timing (tests/checks/flat_timing.sh) stands in and counts from the slice registers]
            fail output_delay/shift: a_tx_data_00[0], a_tx_data_00[10], a_tx_data_00[11] and 37 more: [0.0371, 0.4085] ns against the mean clock arrival at SS (min at most 0, max at least 0.4); a_tx_data_01[0], a_tx_data_01[10], a_tx_data_01[11] and 37 more: [0.03726, 0.4087] ns against the mean clock arrival at SS (min at most 0, max at least 0.4); a_tx_data_10[0], a_tx_data_10[10], a_tx_data_10[11] and 37 more: [0.02491, 0.3963] ns against the mean clock arrival at SS (min at most 0, max at least 0.4); a_tx_data_11[0], a_tx_data_11[10], a_tx_data_11[11] and 37 more: [0.02475, 0.3962] ns against the mean clock arrival at SS (min at most 0, max at least 0.4); and 5 more [open: tool: the command counts the PHY output budget from the mean of the top's own tx_clk flops, since it sees no register inside a hardened slice; flat timing stands in]
    PASS  bench        22 of 22 items passed, 157 s
    PASS  macros       7 of 7 items passed, 176 s
    PASS  power        11 of 11 items passed, 178 s
    PASS  gatesim      22 of 22 items passed, 188 s
    PASS  routing      6 of 6 items passed, 212 s
    PASS  ir           2 of 2 items passed, 230 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  rtl          6 of 6 items passed, 293 s
    PASS  lvs          7 of 7 items passed, 301 s
    PASS  mutants      2 of 2 items passed, 1251 s
    PASS  drc          3 of 3 items passed, 1446 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rtmr_top (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``sdc`` items are the two 'tool:' rows of the pending list. The
``record`` check of the top wrote its figures to ``signoff.csv`` in this run
(``--record``), since the grid and clock changes moved its power and wire
length by more than 2%.
