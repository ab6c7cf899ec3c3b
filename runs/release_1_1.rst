Release 1.1, runs route-14 and route-15
=======================================

Route-14 was ``make signoff THREADS=8`` from a clean checkout of commit
a6557e5 with an empty HOME. It stopped in the slice's ECO stage, and nothing
after it was built. Route-15 is the same command on commit cf59007, the
release run of release 1.1. Both take the sources of route-13
(``hold_budgets_and_spares.rst``) with three changes: the slice's routing keeps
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

Sign-off
--------

The release run's sign-off of each level failed ``record``, since the
figures of ``signoff.csv`` were route-3's (slice) and route-10's (top); the
top also failed ``levels``, which reads the slice's verdict. The release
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

