Release 1.5, runs route-28 to route-30
======================================

Release 1.5 keeps slice revision 4 (``ID`` 0x534C0004), changes the top's
compensation arbiters and lays both levels out again. It mends three faults
of release 1.4:

- A write of one slice's ``EB_TARGET`` while its pair was joined moved the
  pair's mean error by half the step, and the pair went on deciding on the
  mean, so the partner rested half the step beyond its own settled error
  and could reach the underflow or overflow level. A pair now decides
  together only while its lanes' errors of the deciding cycle lie within
  J = 2 x band + 6 words. An OS request beyond that ends the pair without
  an unpaired event, also where it meets an open poison offer, and the
  requests of that cycle are decided solo.
- The slice's receive clock spread 43.3 ps at SS and 30.2 ps at FF. The
  tree builder had left two branch buffers 17 and 28 um east of their 26
  leaf buffers, which lie at x = 66 to 82 um around the root at
  79 um, and hung both from the first-level buffer east of the root at
  115 um, so their flops came about 20 ps after the rest. Each
  buffer above leaf buffers now stands at the centre of its leaf buffers,
  and a first-level buffer's branches across the root hang from a copy of
  it, one size smaller, fed from the root.
- Probe eco-2 failed: the held M2 input wire of one port spare passed over
  the open output of its neighbour. The open output of every port spare now
  has an M2 obstruction of its own size while the level is routed, as the
  tie block's outputs had, and the final stage removes it.

Outline, pins, pin order and floorplan are release 1.4's.

Runs
----

- Route-28: ``make views THREADS=8`` in a clean clone of commit 3530a08
  beside the locked limits. That commit put the M2 obstruction on every
  open output of a spare cell, 244 in the slice. The slice's detailed route
  took 970 s and ended with 181 violations, 176 of them shorts between the
  spare clusters' tie nets and the obstructions (a spare gate's tie net
  crosses its own output on M2), and the repair stage stopped with
  ``DRT-1231`` (``u_corr_log.entries[329]/SE`` without an access point,
  beside a spare). The run was not continued and its figures were not kept.
- Route-29: the same clone at commit 8a3ac90, which keeps the obstruction
  to the 22 port spares and the 16 open tie block outputs (38 in all), the
  same command. Both levels routed with no violation. The skew check,
  probe eco-2 and both levels' sign-off ran on its databases before the
  release run.
- Route-30, the release run (section Route-30, the release run): a clean
  clone of commit 91cb56d with an empty build folder and HOME, ``make
  signoff THREADS=8``. Its routed DEFs of both levels equal route-29's byte
  for byte.

Function
--------

The mend has a part of the top testbench's ``rx_reset`` run, since the
bench already holds the twelve runs that ``signoff`` allows. All four pairs
run one trial each, joined at targets 41 and 25 (and 25 and 41 in the
mirror) with ``COMP_CTRL`` 0x138. 8,000 cycles after bring-up the first
slice of each pair is written its partner's target, which is held for
32,000 cycles, one period of a 5,000 ppm down-spread at 31 kHz on the
recovered clocks (on ``tx_clk`` in the mirror). The trials differ in the
far ends' codeword phase against the transmit word counter (26, 24, 22 and
22 words), in a lane skew of p words inside pair p and in the spread phase.
The partner must keep RUN within 16 words of its target, with every byte
delivered and ``EVENTS`` and ``CNT_RESTARTS`` clear on all lanes, and rest
within 13 words of its target on average once settled. The registers are
written right after ``rst_n`` while the PHY resets hold every lane out of
RUN, since the register path takes no write during ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Part
     - Release 1.4 (commit 2cdf701)
     - Release 1.5
   * - recovered clocks spread, slice 2p written 25
     - fails in all four trials: ``EVENTS 00000048, CNT_RESTARTS 1`` on
       lanes 1, 3, 5 and 7, and ``payload byte at sent codeword 2963 byte
       110 ... got 0``
     - passes; the partners rest at 15.4 to 17.0 words (target 25), samples
       12 to 24
   * - ``tx_clk`` spread, slice 2p written 41
     - fails in all four trials: ``EVENTS 00000044``, ``lane 5: STATUS
       00003a06, occupancy 58 words``
     - passes; the partners rest at 49.7 to 51.1 words (target 41), samples
       45 to 54

Release 1.4 restarts the partner only when the lane with the lower target
enters RUN about a codeword ahead of the other, which the codeword phases
of 18 to 30 words give, so the trials were placed there. The part holds
the pairs out of the bench's comparison of both lanes' adjustments, since
lanes joined up to J apart can part through the ripple and join again. The
bench's comparison elsewhere now also leaves out a pair across target
writes that can move its errors apart by more than J (slice 5's target
sequence in ``registers`` and the two writes of ``pair0_settings``), and
compares it again from the third ordered set in a row that both lanes
adjust alike. Without that, ``registers`` failed on release 1.5 with
``pair 2: ordered set of codeword 108 adjusted by 1 on lane 4 and by 4 on
lane 5``: an OS request with errors -2 and -11 words, 9 apart against J = 8
at band 1, was decided solo, as the new rule says.

.. list-table:: Function checks of route-30
   :header-rows: 1

   * - Level
     - Bench
     - Coverage, lines and branches
     - Mutants, all and control
   * - slice
     - 16 of 16
     - 96.1%, 93.6%
     - 27 of 30, 19 of 20
   * - top
     - 23 of 23
     - 98.2%, 98.5%
     - 28 of 30, 19 of 20

The slice's survivors are release 1.4's (13, 21, 22 and 91). The top's are
4 (``u_comp_arb_3.window[0]`` stuck at 0 where the case selects the poison
offer, in the logic of ``rsp_valid_next``), 30 (``u_slice_0``'s correction
buffer read enable stuck at 1) and 100 (``u_slice_0.u_tx_realign``'s
``realign_error`` never set). Mutant 4 sends the owner of an open join
window a response each cycle. By reasoning it cannot show at the top's
ports: a slice requests at most once a codeword (32 cycles) and a window
lasts at most 15, so the owner has no request outstanding while its join
window is open; no tool proved it. Mutants 30 and 100 lie inside the slice
and were not looked into at the top. The top's runs took 48 to 64 s in all
on this machine, above the 40 s under which ``signoff`` notes no slowdown.

Clock skew in the slice
-----------------------

The changes of the tree were judged on release 1.4's placed slice, each
with the clock tree stage run again and the skew check's procedure run in a
scratch copy that global-routes the database and reads its parasitics
(``estimate_parasitics -global_routing``). That copy read release 1.4's tree
at 39.0 and 30.0 ps, where the routed slice read 43.3 and 30.2 ps.

.. list-table:: Skew at the clock tree stage, global-route parasitics, ps
   :header-rows: 1

   * - Tree
     - ``rx_clk`` SS
     - ``rx_clk`` FF
     - ``tx_clk`` SS
     - ``tx_clk`` FF
   * - release 1.4
     - 39.0
     - 30.0
     - 26.6
     - 23.3
   * - branch buffers at their leaves' centre
     - 32.5
     - 27.5
     - 23.8
     - 24.9
   * - and far branches on a BUFx12f copy, the first-level buffer moved
       among its own branches
     - 28.9
     - 32.1
     - 26.3
     - 22.8
   * - and far branches moved to the first-level buffer on their side
     - 44.3
     - 40.5
     - 28.6
     - 24.0
   * - and far branches on a BUFx12f copy, the first-level buffer left
     - 28.4
     - 30.7
     - 28.7
     - 27.2
   * - the same with a BUFx4 copy
     - 30.3
     - 22.6
     - 27.3
     - 24.2
   * - the same with a BUFx8 copy (kept)
     - 23.6
     - 23.9
     - 27.5
     - 24.8

With the copy at the builder's size the two branches beside the root came
15 ps early at FF, where the wire of the long branches counts most, and
moving them to the western first-level buffer loaded it with four long
branches. The copy one size smaller brings them among the rest at both
corners. The same rules give the transmit tree one copy (one of the two
branches of ``clkbuf_2_1_0_tx_clk_regs``).

``make check-clock-skew`` on route-30's routed slice with its extracted
parasitics, in ps, with the earliest and latest flop:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Release 1.3 (route-23)
     - Release 1.4 (route-27)
     - Release 1.5 (route-30)
   * - ``rx_clk`` SS
     - 30.0 (229.6 to 259.6)
     - 43.3 (230.6 to 273.9)
     - 23.0 (238.6 to 261.6)
   * - ``rx_clk`` FF
     - 17.9 (133.3 to 151.1)
     - 30.2 (133.9 to 164.1)
     - 20.2 (135.5 to 155.7)
   * - ``tx_clk`` SS
     - 23.2 (201.0 to 224.2)
     - 28.1 (189.4 to 217.4)
     - 24.0 (190.5 to 214.5)
   * - ``tx_clk`` FF
     - 24.6 (110.6 to 135.2)
     - 23.6 (103.2 to 126.8)
     - 22.2 (103.4 to 125.6)

The register files' clocks lead their flops' mean by 25.6 to 36.3 ps on
``rx_clk`` and 18.2 and 23.6 ps on ``tx_clk`` at SS, inside the window of
0 to 55 ps. ``make probe-clock-tree`` gives the receive tree 129 buffers
and inverters with 307 flops four cells below the port, 770 at five and 33
at seven. At SS the latest are five-level flops of ``u_rx_correct``'s
buffer write stage and a correction log spare at 261.0 to 261.6 ps; at FF
the latest are four-level flops of ``u_rx_decode`` at 155.2 to 155.7 ps,
on the western branches that the correction buffer's detour feeds from
the root. The two depths still trade places between the corners, inside
the bound. With the spread narrower, the slice needs 179 hold buffers
(release 1.4: 296).

Probe eco-2
-----------

On route-29's and route-30's slice the probe's held route of
``reg_req_wdata[11]`` from ``spare_port_0_reg_req_wdata_11`` into
``spare_registers_0_flop_tx`` left no violation (``drc_1.rpt`` empty) and
``frozen`` passed 11 of 11 items with V3 to M5 held::

    eco: 2 spares used, 2 pins moved, 0 flops stitched, 4 nets changed, 3 of them routed again whole
    held 21081 nets as 920589 blockage shapes; 3 nets to route, 0 of them as branches
    route pass 1: openroad exited with 139 after its DEF was written
    spliced 3 routed nets, 0 of them branches
    PASS  frozen       11 of 11 items passed, 47 s

Exit status 139 is OpenROAD's known crash in its teardown after the DEF is
written, which the script allows for. The other 21 port spares were not
patched.

Timing and layout
-----------------

From ``signoff``'s figures of route-30 (``func`` mode; the slice's from the
release run, the top's from its run with ``--record``) and the flow's
reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (route-27)
     - Release 1.5 (route-30)
   * - slice setup at SS, FF
     - +32.3 ps, +264.0 ps
     - +31.3 ps, +260.0 ps
   * - slice hold at SS, FF
     - +16.5 ps, +6.8 ps
     - +13.6 ps, +8.1 ps
   * - top setup at SS, FF
     - +60.0 ps, +267.4 ps
     - +52.6 ps, +283.2 ps
   * - top hold at SS, FF
     - +43.9 ps, +11.1 ps
     - +52.7 ps, +8.6 ps
   * - power at TT, slice and top (estimate)
     - 13.55 mW, 111.6 mW
     - 13.54 mW, 111.7 mW
   * - static IR drop, slice VDD and VSS (estimate)
     - 0.63%, 0.56%
     - 0.58%, 0.55%
   * - static IR drop, top VDD and VSS (estimate)
     - 0.79%, 1.25%
     - 0.97%, 1.25%

The slice's worst setup at SS is the output ``comp_req_valid`` from
``u_eb_ctrl.state[0]`` (+31.3 ps), and inside the slice
``u_slice_regs.access_addr[4]`` to the enable of a correction log entry's
clock gate (+36.1 ps); its worst hold at FF runs from
``u_corr_log.entries[741]`` to the scan input of ``u_corr_log.entries[990]``
(+8.1 ps). The top's worst setup at SS is now the arbiter's decision, from
``u_comp_arb_3.in_err_0[3]`` to ``u_comp_arb_3.comp_dec_adj[0]`` (+52.6 ps),
through the new condition on the errors' distance; its worst hold at FF is
``u_status.reg_rsp_rdata[1]`` to the scan input of
``u_status.stat_lane_up[4]`` (+8.6 ps). Synthesis gives the top 5,759
cells (release 1.4: 5,608) and the slice 20,692, as before.

.. list-table:: Cells, from the flow's reports, ``make spare-cost``, the routed DEFs' ``holdN`` cells and ``make check-scan``
   :header-rows: 1

   * - Item
     - Slice, release 1.4
     - Slice, release 1.5
     - Top, release 1.4
     - Top, release 1.5
   * - Placed cells (taps, fill, macros aside)
     - 21,175
     - 21,056
     - 7,661
     - 7,934
   * - Cell area
     - 3,097 um2
     - 3,088 um2
     - 975 um2
     - 982 um2
   * - Utilization (cells, taps and macros over the core)
     - 57.2%
     - 57.1%
     -
     -
   * - Spares, tie cells included
     - 272 (1.28% of cells)
     - 272 (1.29% of cells, 1.21% of area, 0.23% of leakage at TT), 22 of
       them port spares; and the 32 cells of the ``ID`` tie block
     - 110 (1.44%)
     - 110 (1.39% of cells, 1.51% of area, 0.30% of leakage at TT)
   * - Hold buffers
     - 296
     - 179
     - 713
     - 830
   * - Scan chains
     - receive 1,082, transmit 1,842
     - receive 1,082, transmit 1,842
     - transmit 3,912, 4,007, 3,892, 3,806
     - transmit 3,908, 4,013, 3,897, 3,799

The top's extra hold buffers were not traced to a cause.

Flat timing
-----------

``make check-flat`` (both netlists, each slice with its SPEF) in route-30,
worst slack over the eight slices, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - +40
     - +35
   * - func FF
     - +271
     - +6
   * - shift SS
     - +198
     - +35
   * - shift FF
     - +533
     - +6

The worst hold at FF is at the slices' ``reg_rsp_rdata`` outputs
(``u_slice_3``, 6.2 ps in the slice budget table).

Pictures
--------

The routed slice and top of route-30, from ``make pictures``, are
``runs/rtmr_slice_final.png`` and ``runs/rtmr_top_final.png``; the placed
slice and its global-route congestion map are ``runs/rtmr_slice_place.png``
and ``runs/rtmr_slice_congestion.png``.

Route-30, the release run
-------------------------

A clean clone of commit 91cb56d beside the locked limits, with an empty
build folder and HOME: ``make signoff THREADS=8`` ran from 14:38 to 16:16
(``real 98m15.006s``) and ended ``8 passed, 1 failed``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``rtmr_slice`` to GDS and views
     - passed; detailed route 524 s with no violation
   * - ``rtmr_slice`` sign-off
     - SIGNOFF PASS, 29 checks
   * - ``rtmr_top`` to GDS
     - passed; detailed route 303 s with no violation
   * - ``rtmr_top`` sign-off
     - SIGNOFF FAIL, 28 passed: ``record`` on ``synth_cells`` (5,759,
       recorded as 5,608, within 112); ``sdc`` open on its two tool rows.
       Run again with ``--record`` on the same databases: SIGNOFF OPEN, 28
       passed, ``sdc`` open on the tool rows, which fail as before
   * - hand-off views
     - passed, four SDC files a level
   * - project checks
     - passed
   * - patch script on bad patches
     - passed
   * - probe eco-2
     - passed (section Probe eco-2)
   * - probe views-1
     - passed, largest arc move 0.00 ps

The slice was also signed off again with ``--record`` on the same
databases (SIGNOFF PASS, 28 checks, ``record`` not applicable), so that
``signoff.csv`` holds route-30's figures for both levels. ``make
check-faults THREADS=4`` then ran in the same clone at commit d4096ba,
whose clock skew check judges its fault case against 30 ps again (6 min 4
s): each of the nine project checks failed on its bad input with its own
line.

At commit 35f4d49 the two copies of a clock buffer (the far-sink copies
of a leaf buffer and the slice's copy of a first-level buffer) come from
one procedure. ``make views THREADS=8`` at that commit in a clean clone,
on a copy of route-30's build folder, redid both levels from the clock
tree stage (``real 31m49.809s``); the routed DEFs, the slice's LEF and
Liberty views equal route-30's byte for byte, and ``make
check-clock-skew`` read the same figures.

Not run: ``make model`` (the models leave out the conditions on the
lanes' errors); ``make feed-points`` (the top's floorplan is release
1.4's); ``make pin-order`` ran and left its table unchanged. The design
review table was not extended.
