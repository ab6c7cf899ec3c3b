Hold budgets and spare cells, integration run route-13
======================================================

Route-12 is ``make top-gds THREADS=8`` of commit 5fedcb3 (release 1.0's
design and flow) on a new machine. It gave route-10's slice exactly and the
top up to global route, where it was stopped. Route-13 is the same build of
commit 200039a, which adds spare cells, counts the port budgets from
sign-off's registers, drops the top's 35 ps hold margin and takes the flow
changes left from release 1.0, with the top's clock file of commit 5c561ad. Route-13 is a trial before the release run, not the release.

Hold at the slice's receive inputs
----------------------------------

Sign-off read the slice's worst hold at SS as +0.6 ps (``rx_data[1]`` to
``u_rx_align.line_word[1]``) where the flow read +10.0 ps. Two causes were
found. The ECO stage read the SDC before the extracted parasitics, so
``at_mean_arrival`` chose its register with no wire delay at all, while
sign-off reads the parasitics first (its timing script reads the SPEF, sources
the SDC and reads the SPEF again). With both corners loaded, the rule also
takes one register for both corners, where sign-off takes one at each. A
session on the route-12 slice with the parasitics read first, at SS::

    plain at_mean_arrival, both corners   u_rx_align.line_word[1]/D   0.81 ps
    sign-off's register at each corner    u_rx_align.line_word[1]/D   0.62 ps

The flow now reads the parasitics ahead of the SDC in the ECO stage, reads the
SDC again after global route, and counts each budget from sign-off's register
of one corner, moved by its offset from the other corner's register in the
direction that tightens the check (``flow/setup.tcl``, procedure ``budget``).
In route-13 the ECO stage saw the miss and closed it::

    budget: rx_clk counts from u_eb_ctrl.mark_kind[61]$_DFFE_PP_/CLK, offsets in ps slow sign-off 0.0, fast sign-off 2.5
    eco: setup 27.0 ps, hold 7.1 ps before, hold target 8.0 ps
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco: setup 27.0 ps, hold 8.2 ps after

and sign-off read the slice's worst hold as +8.2 ps.

Transmit budgets at the top
---------------------------

Flat timing counts the top's transmit budgets from the register nearest the
mean over the top's and the slices' ``tx_clk`` registers, and the top alone
from its own registers. The flow now keeps to both, taking the slices'
registers from the views' insertion and flop counts. In route-13 the top's own
reference stood 16 to 19 ps after flat timing's::

    budget: tx_clk counts from u_comp_arb_0.window[0]$_SDFF_PN0_/CLK, offsets in ps slow sign-off 0.0, fast sign-off 0.0, slow flat 16.1, fast flat 19.3
    eco: setup 57.1 ps, hold -18.3 ps before, hold target 10.0 ps
    [INFO RSZ-0032] Inserted 24 hold buffers.
    eco: setup 57.0 ps, hold 8.8 ps after

With the usual 10 ps margin at global route the top holds 818 hold buffers
where route-12 held 2,254, and 7,519 cells besides its spares.

Flat timing of route-13 misses hold by 0.8 ps at FF in both modes, on
``comp_err`` from each slice into its arbiter::

    slice ports: 28 rows, worst setup 516.0 ps at rx_rst_n of u_slice_7, worst hold -0.8 ps at comp_err[7:0] of u_slice_4
    FAIL negative slack, reports in build/checks/flat

The top alone reads the same path at +10.3 ps. The slice's timing view gives
the output 173.4 ps from its clock pin where the flat netlist gives 167.7 ps
inside the slice, so the view is 8 to 11 ps late for hold. The flow now takes
the views' arcs 5% early on top of the SDC's derate at the top
(``block_early_derate``), which a session on route-13 read as +1.1 ps on that
path, so repair brings it to the margin. This has not yet been through a
build.

Routing of the slice
--------------------

Route-13's slice fails sign-off's routing check on two markers of one net
beside the odd bank::

    fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: _02279_ and inst:u_eb_ctrl.u_odd_bank.u_macro at 114.173 16.236 um

The router left the same markers (a short with the register file's edge on
M4) after its passes and after the repair round. Two scratch repair rounds
on the route-13 database did not clear them: rerouting, besides the marked
net, the 55 nets whose pins span the markers left 4 markers, and an M4
obstruction over the markers while the net was routed again also left 4.
An M4 obstruction along the bank's whole east edge left 5, the net's marker
moving to another row. None of the three is in the flow. M4 runs east and
west, and the net joins an AND3 at x = 98.8 um, between the banks, with an
OA33 at x = 127.7 um, east of the odd bank, so it crosses the bank and ends
an M4 segment just inside the bank's east edge at its supply pins.

The top's clock tree
--------------------

The merged leaf pass moved flops off inner nets after the top's pair buffers
and stopped with ``[ERROR EST-0104] inconsistent parasitics state`` once two
spare flops stood on inner nets. The top's clock file moves them ahead of the
pair buffers again, as in release 1.0, and the top's tree then built.

Figures
-------

Route-12 is release 1.0's flow, route-13 this trial, and route-15 a
clean build of release 1.1's flow (*Release 1.1, runs route-14 to route-16*), which adds the
routing and ECO mends and the 5% early slice views at the top to route-13's
sources. Sign-off figures of route-15 are those of its second sign-off run,
on the same databases. Route-16, release 1.1's release run, gave every
figure of the route-15 columns again. Power at TT was not measured at the top in route-12 or
route-13. Route-15's slice reads hold at +15.7 ps at SS and +7.5 ps at FF,
where route-13's read +8.2 ps at the worse of the two; both meet the +5 ps
that the slice keeps for flat timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, route-12
     - Slice, route-13
     - Slice, route-15
     - Top, route-12
     - Top, route-13
     - Top, route-15
   * - Cells, spares included
     - 20,693
     - 20,986
     - 20,974
     - 8,939
     - 7,629
     - 7,609
   * - Cells without spares
     - 20,693
     - 20,736
     - 20,724
     - 8,939
     - 7,519
     - 7,499
   * - Spare cells, ties included
     - none
     - 250
     - 250
     - none
     - 110
     - 110
   * - Hold buffers
     - 312
     - 353
     - 342
     - 2,254
     - 818
     - 798
   * - Hold at SS, sign-off
     - +0.6 ps (route-10)
     - +8.2 ps, worst of both corners
     - +15.7 ps
     - +62.8 ps (route-10)
     - not run
     - +53.1 ps
   * - Hold at FF, sign-off
     - +6.3 ps (route-10)
     - see above
     - +7.5 ps
     - +22.2 ps (route-10)
     - not run
     - +13.7 ps
   * - Hold at FF, flat, both modes
     -
     -
     -
     - +7 ps (route-10)
     - -0.8 ps
     - +8 ps
   * - Setup at SS, sign-off
     - +30.9 ps (route-10)
     - +27.0 ps
     - +30.0 ps
     - +127.3 ps (route-10)
     - not run
     - +79.8 ps
   * - Setup at SS, flat, func
     -
     -
     -
     - +41 ps (route-10)
     - +9.9 ps
     - +30 ps
   * - Total power at TT, sign-off
     - 13.33 mW (route-10)
     - 13.44 mW
     - 13.44 mW
     - 109.9 mW (route-10)
     - not run
     - 110.8 mW
   * - Clock skew in the slice at SS, rx and tx
     - 44.2 and 35.4 ps
     - 47.8 and 33.8 ps
     - 46.9 and 45.2 ps
     -
     -
     -

Not done
--------

The paragraph below is of route-13; what route-15 and route-16 did not
run is in *Release 1.1, runs route-14 to route-16*.

Sign-off of route-13's top, its views and the project's checks other than
flat timing and clock skew were not run, and sign-off's DRC and LVS of the
slice were not run since the slice's stream was not built yet. The
``--record`` figures of route-13's slice were not kept, since its verdict was
FAIL. ``make ci`` on commit 357f9ba passed 7 of 7 steps in 21.1 minutes, run
beside an 8-thread build, over the 20 minutes that CI aims at.
