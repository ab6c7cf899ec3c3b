Sign-off of route-10 and route-11
=================================

Route-10 ran ``make signoff THREADS=8`` from a clean checkout of commit ee95dcd,
so each level was judged with the configuration of that commit, 8 threads.
The lines below are the command's own check and verdict lines, with the item
lines of what did not pass cut to their start. The top failed only ``record``,
whose figures were those of route-8. A second run on the same databases with
``--record`` (6 threads) wrote the route-10 figures to ``signoff.csv``.

rtmr_slice
----------

::

    signoff 1.6d: rtmr_slice (block, asap7); logs in build/signoff/rtmr_slice
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 17 s
    PASS  grid         7 of 7 items passed, 21 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  macros       11 of 11 items passed, 50 s
    PASS  parasitics   3 of 3 items passed, 55 s
    PASS  electrical   13 of 13 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  corners      11 of 11 items passed, 56 s
    PASS  slack        42 of 42 items passed, 56 s
    PASS  crossings    8 of 8 items passed, 70 s
    PASS  routing      6 of 6 items passed, 90 s
    PASS  lvs          7 of 7 items passed, 94 s
    PASS  constrained  19 of 19 items passed, 122 s
    PASS  exceptions   3 of 3 items passed, 122 s
    PASS  clocks       16 of 16 items passed, 122 s
    PASS  sdc          23 of 23 items passed, 122 s
    PASS  bench        15 of 15 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  rtl          7 of 7 items passed, 176 s
    PASS  gatesim      22 of 22 items passed, 223 s
    PASS  power        4 of 4 items passed, 226 s
    PASS  drc          3 of 3 items passed, 278 s
    PASS  ir           2 of 2 items passed, 296 s
    PASS  mutants      2 of 2 items passed, 322 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rtmr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

rtmr_top
--------

::

    signoff 1.6d: rtmr_top (block, asap7); logs in build/signoff/rtmr_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  placement    4 of 4 items passed, 25 s
    PASS  equiv        6 of 6 items passed, 25 s
    PASS  parasitics   3 of 3 items passed, 26 s
    PASS  slack        36 of 36 items passed, 27 s
    PASS  electrical   13 of 13 items passed, 28 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  crossings    4 of 4 items passed, 34 s
    PASS  corners      11 of 11 items passed, 34 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  macros       7 of 7 items passed, 48 s
    PASS  clocks       10 of 10 items passed, 63 s
    PASS  constrained  19 of 19 items passed, 63 s
    PASS  exceptions   3 of 3 items passed, 64 s
    OPEN  sdc          26 of 30 items passed, 65 s
            fail input_delay/func: a_rx_data_00[0], a_rx_data_00[10], a_rx_data_00[11] and 317 more: [0.1754, 0.55
            fail output_delay/func: a_tx_data_00[0], a_tx_data_00[10], a_tx_data_00[11] and 37 more: [0.02305, 0.3
            fail input_delay/shift: a_rx_data_00[0], a_rx_data_00[10], a_rx_data_00[11] and 317 more: [0.1754, 0.5
            fail output_delay/shift: a_tx_data_00[0], a_tx_data_00[10], a_tx_data_00[11] and 37 more: [0.02305, 0.
    PASS  bench        22 of 22 items passed, 116 s
    PASS  gatesim      22 of 22 items passed, 149 s
    PASS  power        11 of 11 items passed, 163 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  routing      6 of 6 items passed, 188 s
    PASS  rtl          6 of 6 items passed, 188 s
    PASS  ir           2 of 2 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 269 s
    PASS  mutants      2 of 2 items passed, 980 s
    PASS  drc          3 of 3 items passed, 1109 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       17 of 19 items passed, 0 s
            fail cell_area_um2: 1048.8, recorded as 965.41 (within 19.3)
            fail setup_slack_ns: 0.12726, recorded as 0.10224 (within 0.02)
    SIGNOFF FAIL rtmr_top (not signed off): 28 passed; failed: record; open: sdc; not applicable: frozen, antenna,

rtmr_top, second run with --record
----------------------------------

::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rtmr_top (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults

Route-11, the release run
-------------------------

Route-11 ran the same command on commit 8b99101, which holds the recorded
route-10 figures. Its check lines match route-10's apart from their times
and the top's ``record`` check, and its figures lines are the same at both
levels. The record and verdict lines, and the end of ``make signoff``, were::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rtmr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === rtmr_slice sign-off: passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN rtmr_top (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults
    === rtmr_top sign-off: FAILED
    === project checks: FAILED
    4 passed, 2 failed
