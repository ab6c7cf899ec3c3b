Release 1.1, runs route-14 to route-16
======================================

Route-14 was ``make signoff THREADS=8`` from a clean checkout of commit
a6557e5 with an empty HOME. It stopped in the slice's ECO stage, and nothing
after it was built. Route-15 is the same command on commit cf59007. Its
databases were lost with the machine it ran on, so route-16, the same
command on commit 551c11d on another machine, is the release run of release
1.1 (section Route-16 below). Commit 551c11d adds only documents, run
records, the sign-off record and a make target for the spare cost to
cf59007, none of which a stage of the flow reads. All three take the
sources of route-13 (*Hold budgets and spare cells, integration run route-13*) with three changes: the slice's routing keeps
the global router off each register file's pinless edge strip, the ECO routes
the nets beside its patch again, and the top's flow times the slice views'
arcs 5% early (``block_early_derate``).

Routing beside the register files
---------------------------------

Route-13's slice failed sign-off's routing check on two markers of net
``_02279_``, which every repair round kept::

    violation type: Metal Spacing
        srcs: net:_02279_ inst:u_eb_ctrl.u_odd_bank.u_macro
        bbox = (114.1660, 16.2240) - (114.1810, 16.2480) on Layer M4

A register file obstructs M4 over its whole area but a 0.1 um strip along
each side edge; its pins lie in the strip on one side. The net's global route
ran on M5 in the column of global-route cells (0.57 um wide) across the odd
bank's east edge, and the detailed router changed M5 tracks there by an M4
jog inside the pinless strip, 15 nm from the obstruction. The slice's routing
file now takes all M4 and M5 capacity from that column over each register
file's pinless edge (``set_global_routing_region_adjustment`` of 1.0). The
router cuts only the cells that lie wholly inside a region: a region of the
strip alone left every guide as it was, so the region reaches 0.6 um beyond
the strip on both sides. With it, the net's guide takes another way and the
global route still has no overflow (M4 20.8% and M5 3.4% used).

Two scratch routes of route-13's clock tree database at 7 threads judged the
cause: the region adjustment ended the detailed router's passes with 0 markers;
an M4 obstruction over the strips during detailed routing, without the
adjustment, left 3 (one on the net beside the obstruction, one new one on M3
at the odd bank's south edge). Only the first is in the flow.

ECO beside the patch
--------------------

Route-14's slice ECO inserted 4 hold buffers and split one net's loads, then
stopped in its detailed route::

    [ERROR DRT-1231] Pin u_corr_log.entries\[575\]$_DFF_P_/D does not have access point
    Error: eco.tcl, 210 DRT-1231

The flop was neither moved nor touched by the patch, and its net kept its
wires. Why its pin had no access point was not found; the sign-off
command's notes on closing (section asap7, at 20,000 cells and more) give the
same error on untouched nets and the same cure, routing them again. The ECO now also routes again the nets of every cell within
2 um and one row of a new or changed cell. A scratch ECO of route-14's repair
database at 8 threads with the change rerouted 396 nets (before: 13, of 225
cells beside the 8 new ones) and ended with 0 markers, setup +30.5 ps and hold
+7.5 ps.

The top's ECO, with the same change, inserted 1 hold buffer and routed 48
nets again (22 cells beside it), with 0 markers::

    eco: setup 79.2 ps, hold 9.3 ps before, hold target 10.0 ps
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 1 new or changed cells, 22 cells beside them
    eco: 1 new cells, 48 nets rerouted
    eco: setup 79.2 ps, hold 13.7 ps after

Flat hold on the compensation requests
--------------------------------------

Route-13's flat timing missed hold by 0.8 ps at FF on ``comp_err`` from the
slices into the arbiters, whose slice view gives the output 8 to 11 ps later
than the flat netlist. With the views' arcs 5% early in the top's flow, the
top's budget reference and repair moved, and flat timing of route-15 reads
hold on ``comp_err`` at FF at +14.2 ps (``u_slice_2``, func mode), and the
worst hold at FF at +8 ps, inside the slices, in both modes.

Sign-off of route-15
--------------------

Route-15's sign-off of each level failed ``record``, since the
figures of ``signoff.csv`` were route-3's (slice) and route-10's (top); the
top also failed ``levels``, which reads the slice's verdict. Route-15's
checkout had no lock beside it, so ``lock`` was N/A there::

    FAIL  record       16 of 17 items passed, 0 s
            fail exceptions: 10, recorded as 16 (within 0.02)
    SIGNOFF FAIL rtmr_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    FAIL  levels       0 of 1 items passed, 0 s
            fail rtmr_slice: build/signoff/rtmr_slice/report.json says FAIL
    FAIL  record       16 of 19 items passed, 0 s
            fail cell_area_um2: 961.7, recorded as 1048.8 (within 21)
            fail exceptions: 6, recorded as 8 (within 0.02)
            fail setup_slack_ns: 0.079803, recorded as 0.12726 (within 0.02)
    SIGNOFF FAIL rtmr_top (not signed off): 26 passed; failed: levels, record; open: sdc; not applicable: lock, frozen, antenna, rebuilt, faults

A second run of each level on the same databases, from a checkout of the
same sources with the lock beside it, with ``--record`` (6 threads), wrote the
figures and gave::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS rtmr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  lock         3 of 3 items passed, 1 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN rtmr_top (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

The top's open items are the tool rows of ``signoff/pending``: the command
reads the PHY input budgets as [0.166, 0.544] ns and the output budgets as
[0.019, 0.397] ns, counted from the slices' clock pins and the top's own
flops.


Route-16, the release run
-------------------------

``make signoff THREADS=8`` from a clean checkout of commit 551c11d with an
empty HOME, on a machine with 15 cores and nothing else running but one
``make ci`` and short scratch timing sessions. The checkout stood beside
the lock, so ``lock`` ran at both levels. It took 1 h 44 min (``real
103m44.751s``): the slice to GDS and views 22 min, its sign-off 6 min, the top to GDS 14 min, its sign-off 18 min
(drc 1,091 s and mutants 1,050 s, side by side), the views 1 min and the
project's checks 45 min, of which the scan shift of both levels took 21
(the top's Icarus run 20) and flat timing 20, going by the times of their
output files. Its step lines::

    === rtmr_slice to GDS and views: passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rtmr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === rtmr_top to GDS: passed
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN rtmr_top (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults
    === rtmr_top sign-off: FAILED
    === hand-off views: passed
    checks failed: clock-skew
    === project checks: FAILED
    4 passed, 2 failed

The make target counts the top's OPEN as a failed step, since only SIGNOFF
PASS is signed off. The top's open items are the two tool rows of
``signoff/pending``, read as in route-15: the PHY input budgets at [0.1664,
0.5444] ns and the output budgets at [0.01916, 0.3965] ns. Every figure of
``signoff.csv``, which holds route-15's, is equal to the digits kept there
at both levels, and the flow's own reports, the spare table
(``make spare-table`` wrote the integration notes' spare table unchanged), the spare cost,
the hold cells (342 in the slice and 798 at the top) and the layout
pictures (``make pictures``; ImageMagick's ``compare`` counted 0 differing
pixels against route-15's) came out the same. The project's checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - passed: 14 chains (the slice's two alone and the top's twelve) shift
       as traced
   * - ``check-four-state``
     - passed: 0 unknown outputs after reset at both levels
   * - ``check-flat``
     - passed: func setup +30 ps and hold +33 ps at SS, setup +283 ps and
       hold +8 ps at FF; shift setup +117 ps and hold +33 ps at SS, setup
       +465 ps and hold +8 ps at FF
   * - ``check-slvt``
     - passed: 0.6% at each level and over the engine
   * - ``check-channels``
     - passed: 6.02 um at most
   * - ``check-comp-latency``
     - passed: 3 cycles at most
   * - ``check-clock-skew``
     - failed: 46.9 ps (``rx_clk``) and 45.2 ps (``tx_clk``) at SS, 42.3
       and 35.8 ps at FF, the even bank's read clock 2.4 ps (SS) and 4.3 ps
       (FF) behind the flops' mean; the open ``clock_skew`` row
   * - ``check-spares``
     - passed: 250 spares in the slice and 110 at the top where they were
       placed, at placement, clock tree, global route and the final database

Clock skew in the slice
-----------------------

The arrivals of every flop clock pin of route-16's routed slice were listed
at SS and FF with its extracted parasitics, each with its leaf buffer and
place, in scratch OpenROAD sessions (not committed) that take the arrival
as ``make check-clock-skew`` does, midway between early and late. At SS:

- ``tx_clk``: 1,865 flops. The earliest, at 200.9 ps, are the event counters
  of the register path behind their own clock gates
  (``u_slice_regs.u_count_*``). The 19 latest, 224.5 to 246.1 ps, hang on
  three far-sink copies of the correction log's highest gated entry clocks
  (``clkbuf_2_1__f_u_corr_log.g_entry[29].entry_clk_far_0``, 236.3 to 246.1
  ps; ``clkbuf_2_1__f_u_corr_log.g_entry[31].entry_clk_far_0``, 225.2 to
  238.7 ps; ``clkbuf_2_0__f_u_corr_log.g_entry[31].entry_clk_far_0``, 224.5
  to 233.2 ps). Each copy's six or seven flops lie 15 to 20 um apart along
  the row, so the copy adds a buffer and a long leaf wire. The other 1,846
  flops, 45 of them on 13 other far-sink copies, arrive between 200.9 and
  223.6 ps, a skew of 22.7 ps, under the 30 ps bound. At FF the same three
  copies are the latest (136.4 to 145.8 ps for the first), and the flops
  outside the far-sink copies spread by 16.1 ps.
- ``rx_clk``: 1,111 flops. The earliest, 228.1 to 233 ps, are the 39 flops
  of the correction log's receive record behind their own gate
  (``u_corr_log.rx_record_clk``). The flops outside the far-sink copies
  spread from 228.1 to 271.3 ps (43.2 ps), the latest at the south edge
  below the correction buffer (leaves ``clkbuf_leaf_85``, ``94``, ``95``
  and ``96`` of ``rx_clk_regs``, feeding ``u_rx_correct``); one
  synchronizer stage on a far-sink copy is last at 275.1 ps. The receive
  skew is the main tree's own spread, not one group's.

So the transmit miss has a narrow cause, three far-sink copies whose sinks
are spread, and the receive miss does not. No change was tried, since any
change to the tree rebuilds both levels and the release run had been made.

The project's checks on bad inputs
----------------------------------

``make check-faults`` on route-16's databases, after the release run, passed
all eight of its targets, but the SLVT target passed for the wrong reason:
the check stopped on the first spare gate before it counted anything::

    [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_front_end_0_tie_high
    Error: slvt_share.tcl, 49 ODB-0368
    check failed an all-SLVT slice, as it must

Since the spares came in, the fault (every slice cell swapped to SLVT) met a
dont_touch gate, and any failure counted. Two changes, none in a stage of
the flow or in the release run's checks:

- ``expect_failure`` in the checks' make fragment now needs the failure line
  that each bad input must cause (``FAIL SLVT share``, ``FAIL negative
  slack`` and so on) and fails the target on any other failure. Run before
  the next change, it failed the SLVT target with ``check failed an
  all-SLVT slice, but with no line matching '^FAIL SLVT share'``.
- The SLVT check's fault lifts dont_touch in its scratch copy before the
  swap, and then reads ``FAIL SLVT share 100.0% is over 28%``. The four-state
  check prints ``FAIL 9 unknown outputs after reset`` where it only exited
  with 1. The clock skew check's fault is judged against 60 ps, since the
  slice misses 30 ps on its own and would fail with no fault: the three
  buffers raise ``tx_clk``'s skew to 83.2 ps, over it.

``make check-faults`` then passed all eight targets, each with its line
(6 min). ``make check-four-state`` and ``make check-slvt`` still pass on the
route-16 databases.

Sign-off at commit 351def6
--------------------------

Plain sign-off runs of both levels on route-16's databases from a checkout
of commit 351def6, which changes documents and the wording of the
``clock_skew`` row of ``signoff/pending`` only, gave::

    SIGNOFF PASS rtmr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rtmr_top (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults

Not run
-------

``make model`` (the Murphi models of the pair protocol) is not part of the
release run. Run after it at commit 4b366d6, with rumur from Debian, it
found no error in either model (4,239,360 states of ``pair_messages`` and
13,186,608 of ``pair_pipeline``) and gave the window counterexample on the
contract variant, as it must. ``make ci`` at commit 4b366d6 passed 7 of 7
steps in 8 min 43 s beside that model run. Route-16 made no ``--record`` run: ``signoff.csv`` keeps
route-15's figures, which route-16's equal. No change was tried on the
slice's clock skew (section Clock skew in the slice). The flow's ``make
lvs`` is not used; sign-off's ``lvs`` check traces the GDS to the cells'
pins, since the kit has no LVS deck.

