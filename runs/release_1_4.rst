Release 1.4, runs route-26 and route-27
=======================================

Release 1.4 is slice revision 4 (``ID`` 0x534C0004) with the top, laid out
again in every layer at both levels. It mends six function faults of
release 1.3 and two constraint faults:

- A received idle codeword between data codewords emptied the elastic
  buffer mid-codeword and cut the output codeword that carried the end of
  the data before it. Idle codewords now pass through the buffer as 145
  IDLE bytes.
- A PHY reset of one lane made its partner restart at targets near either
  end of the range, and the range ends restarted a pair under legal spread
  clocks. ``EB_TARGET`` now holds 25 to 41 words and ``COMP_CTRL.band`` 0
  to 3, the start level is at most 26 words, and a pair joins only when its
  lanes' errors lie within 2 x band + 6 words.
- A receive side that no clock edge had reset could hand the log a record
  after ``rst_n``, and a PHY reset with the recovered clock stopped reported
  a loss of framing at its release. The transmit side now sees the receive
  reset end only once the receive side's own reset synchronizer has
  released, and the log takes no record until then.
- ``STATUS.occupancy`` read the RUN value in the first cycle of FLUSH. The
  register is now cleared from the next state.
- The scan ports' budgets in shift were 0.20 ns at the top and 0.40/0.50 ns
  in the slice. Both levels now hold the specification's 2.0 ns each way.
- The top's hand-off SDC carried the slow corner's insertion in every
  ``-min`` budget. One file per mode and corner is now written, each in a
  session with that corner's views alone.

The slice keeps revision 3's outline, pins and pin order, and the top its
floorplan and the slices' placements.

Runs
----

- Route-26: ``make slice-gds slice-abstract`` and ``make top-gds``,
  ``THREADS=8``, in a clean clone of commit c5995c9, the RTL of release 1.4
  with release 1.3's constraints. The slice's sign-off without the function
  group passed 20 checks; ``power``, ``ir`` and ``goals`` failed because
  release 1.3's bench, which ran the workload, stops at the new ``ID``, and
  ``record`` on the moved figures. It showed the new RTL routes as release
  1.3 did, with setup at SS after the ECO +32.3 ps against +23.3 ps.
- Route-27, the release run (section Route-27, the release run).

Both runs' routed DEFs of both levels are equal byte for byte. The scan
budgets of commit ed8ef9a change only the shift mode, which the flow does
not repair, so the layout did not move.

Function
--------

Each mend has a part of an existing run of the project's testbenches, since
both benches already hold the twelve runs that ``signoff`` allows. Each part
fails on release 1.3 (commit 371a8a9) and passes on release 1.4. On release
1.3 most runs stop earlier at the new ``ID``, so the failing lines below come
from copies of the benches under ``build``'s cache with release 1.3's ``ID``
and clamps, run with Icarus directly.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run, part
     - Input
     - Release 1.3
   * - slice ``limits``
     - one idle codeword as RUN begins, one between data codewords with the
       occupancy settled near 32, two in a row
     - ``lane left RUN with EVENTS 0x48, and 115 of the 145 bytes of
       codeword 2 ... reached tx_data``; 112 of 145 in the other two parts
   * - slice ``registers``
     - ``STATUS`` read in access cycles w-2 to w+5 around a ``CTRL`` 0x427
       write in w
     - ``STATUS 0x0000200a in access cycle w+1``
   * - slice ``resets``
     - 60 PHY resets with ``rx_clk`` stopped, released 5 to 55 ps before a
       ``tx_clk`` edge, first receive edge 0.55 to 1.27 ns later
     - ``rx_in_reset fell early in 60 ..., locked read 1 in 21, framing lost
       in 21``
   * - slice ``resets``
     - ``rx_rst_n`` low and ``rx_clk`` still from power-up, every register
       read after a transmit reset
     - 6 of 12 random power-up states fail (``register 0x0a reads
       0x00000001``); the all-zero start passes
   * - top ``reset``
     - PHY reset with the clock stopped 10 to 14 cycles after a codeword,
       then ``rst_n``, corrected or uncorrectable traffic, ten lanes
     - 6 of 10 fail: ``CNT_CODEWORDS`` 1 with ``EVENTS`` 0x10 and a log
       entry, or 0x02 with ``EVENT_k`` 0x2 and ``stat_irq`` 1
   * - top ``rx_reset``
     - ``EB_TARGET`` 16, then 48, twelve PHY resets of lane 0 under
       5,000 ppm of spread
     - lane 1 restarts 5 times at 16 (``EVENTS`` 0x48) and 5 times at 48
       (0x44)
   * - top ``skp_range``
     - ``EB_TARGET`` 16 and 48 with ``COMP_CTRL`` 0x158, 60,000 cycles each
       under spread
     - occupancy 9 to 37 with 4 restarts a lane at 16, 32 to 57 with 9 at 48
   * - top ``registers``
     - both lanes' OS requests in one cycle with errors 10 words apart, then
       4 apart
     - both steps fail (the pair joins at 10, as it did at any distance)

On release 1.4 every part passes. The targets written as 16 and 48 read
back 25 and 41 and band 5 reads 3; under the same spread the occupancy
stays at 19 to 25 and 39 to 49 words. The power-up case catches release
1.3 only from random starts, which the bench check does not draw, so there
only ``gatesim``'s random starts would show it.

Expectations that the specification changed were moved in both benches and
in the reference model (``ID``, the clamps, idle bytes in the output
stream, the join limit, ``STATUS.rx_in_reset`` until the receive side has
left its reset). Three runs were made stronger against mutants that
survived: the slice's ``poison`` and ``offsets`` runs and the top's
``offsets`` run.

.. list-table:: Function checks of route-27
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
     - 98.4%, 98.6%
     - 28 of 30, 19 of 20

The surviving slice mutants are 13 (the transmit reset of
``u_tx_encode.byte_base``), 21 (an elastic buffer bank's read enable stuck
at 1) and 22 (``u_eb_ctrl.u_rx_reset_tx_sync.stage1`` never reset) in the
whole draw, and 91 (``u_comp_client.response_binds``) in the control draw;
the top's are 1 (``deleted_next`` bit 2), 4 and 100. Mutant 22 shows that
the release of the transmit side's asynchronous receive reset synchronizer
no longer has a visible effect, because the receive side's own reset,
synchronized to ``tx_clk``, always releases later; the synchronizer still
asserts the transmit side's view one edge earlier. Its first stage is left
without a test that can fail and is listed as a weakness. Mutants
4 and 100 of the top were not looked into.

Timing and layout
-----------------

From ``signoff``'s figures of route-27 (``func`` mode; the slice's from its
sign-off runs, the top's from its run with ``--record``) and the flow's
reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (route-23)
     - Release 1.4 (route-27)
   * - slice setup at SS, FF
     - +23.3 ps, +264.0 ps
     - +32.3 ps, +264.0 ps
   * - slice hold at SS, FF
     - +16.0 ps, +7.9 ps
     - +16.5 ps, +6.8 ps
   * - top setup at SS, FF
     - +113.8 ps, +293.3 ps
     - +60.0 ps, +267.4 ps
   * - top hold at SS, FF
     - +49.5 ps, +10.6 ps
     - +43.9 ps, +11.1 ps
   * - slice cells placed, cell area, utilization
     - 21,325, 3,097 um2, 57.2%
     - 21,175, 3,097 um2, 57.2%
   * - top cells placed, cell area
     - 7,595, 957 um2
     - 7,661, 975 um2
   * - power at TT, slice and top (estimate)
     - 13.59 mW, 111.9 mW
     - 13.55 mW, 111.6 mW
   * - static IR drop, slice VDD and VSS (estimate)
     - 0.56%, 0.59%
     - 0.63%, 0.56%
   * - static IR drop, top VDD and VSS (estimate)
     - 0.73%, 1.25%
     - 0.79%, 1.25%

The slice's worst setup path at SS runs from ``u_comp_client.head[0]`` to
``u_tx_realign.length_wide[0]`` (+32.3 ps), its worst hold at FF from
``u_rx_decode.place_word[4]`` to ``u_rx_decode.fix_word[4]`` (+6.8 ps). The
top's worst setup at SS is the configuration input ``cfg_out_ready`` to
``u_cfg_decoder.cfg_out_valid`` (+60.0 ps, 500 ps budget), and its worst
hold at FF ``u_reg_hop_0.up_rsp_rdata[1]`` to the scan input of
``u_comp_arb_0.comp_rsp_tag[1]`` (+11.1 ps).

Clock skew in the slice
-----------------------

``make check-clock-skew`` on route-27's routed slice with its extracted
parasitics, in ps, with the earliest and latest flop:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Release 1.3 (route-23)
     - Release 1.4 (route-27)
   * - ``rx_clk`` SS
     - 30.0 (229.6 to 259.6)
     - 43.3 (230.6 to 273.9)
   * - ``rx_clk`` FF
     - 17.9 (133.3 to 151.1)
     - 30.2 (133.9 to 164.1)
   * - ``tx_clk`` SS
     - 23.2 (201.0 to 224.2)
     - 28.1 (189.4 to 217.4)
   * - ``tx_clk`` FF
     - 24.6 (110.6 to 135.2)
     - 23.6 (103.2 to 126.8)

``make probe-clock-tree`` gives the receive tree 128 buffers and inverters
and one clock gate, with 307 flops four cells below the port, 770 at five
and 33 at seven. The latest are a five-level group of ``u_rx_correct``'s
readout and buffer write stage (``read_to_end``, ``pending_os``,
``eb_wr_os``, ``pending_kind``) at (71.5 to 74.8, 28.6 to 30.0) um, east of
the correction buffer, at 273.7 to 273.9 ps; the earliest is
``u_rx_correct.write_enable`` at 230.6 ps, four levels down. In route-23 the same
flops were not among the latest; why the tree builder gave their cluster
the later branch in this layout was not looked into. The register files'
clocks still lead their flops' mean inside the window of 0 to 55 ps (33.4
to 40.5 ps on ``rx_clk`` at SS, 18.0 and 25.2 ps on ``tx_clk``). The check
fails and stays in ``signoff/pending``; no attempt on the tree was made in
this release.

Scan budgets and hand-off SDC
-----------------------------

In shift both levels now hold the specification's 2.0 ns each way on
``scan_in`` and ``scan_out``. In ``func`` the kit's scan flip-flops time
their scan input with no condition on ``scan_en``, so the chain ends are
still timed at 1 GHz there and keep 400 ps in and 500 ps out at the slice
and 200 ps each way at the top, under entries of their own. Measured on
release 1.3's databases before this layout with a script of its own
(routed SPEF), the worst shift slacks at the scan ports with the new
budgets were setup +7,697.7 ps and hold +41.8 ps in the slice, +7,450.8 ps
and +27.6 ps at the top.

``flow/mode_sdc.tcl`` writes ``LEVEL_MODE_slow.sdc`` and
``LEVEL_MODE_fast.sdc``, each in a session with that corner's views alone,
and reads the parasitics before the constraints, as sign-off does. On
release 1.3's databases, ``a_rx_data_00[0]`` got ``-min`` 164.5 ps in the
slow file and 111.4 ps in the fast one, where the single file had 164.5 ps
for both; the worst PHY-input hold at FF reads +18.1 ps with the fast file
and read +71.2 ps with the old one.

Probes
------

Probe views-1 now exits with an error when the largest arc move is beyond
0.1 ps or when one of its four slack items is missing or fails. It failed
on a copy of the fast view with one hold arc moved by 0.3 ps (``largest arc
move -0.30 ps (fast hold_rising comp_dec_valid), beyond 0.1 ps``, exit 1)
and on a top configuration with 60 ps more hold uncertainty (``top
hold/func/FF ...: fail -0.041368 ns``, exit 1), and passed on release 1.3's
views.

Probe eco-2 now flips ``ID`` bit 1 (to 0x534C0006), since revision 4 has
bit 2 set.

Probe eco-2 fails on route-27's slice::

    eco: u_slice_regs.u_revision.g_bit\[1\].high keeps one pin and no wiring
    eco: 2 spares used, 2 pins moved, 0 flops stitched, 4 nets changed, 3 of them routed again whole
    held 21200 nets as 924624 blockage shapes; 3 nets to route, 0 of them as branches
    route pass 1: openroad exited with 134 after its DEF was written
    ECO FAIL pass 1 left 9 routing violations:
    violation type: Metal Spacing
            srcs: net:eco_wdata11 obstruction:
            bbox = (84.0830, 0.8460) - (84.0910, 0.8640) on Layer M2

All nine violations (Metal Spacing, end-of-line spacing and keep-out) lie
on M2 at (84.08 to 84.10, 0.85 to 0.86) um, inside the port spare
``spare_port_0_reg_req_wdata_11`` (83.92 to 84.19, 0.81 to 1.08 um), where
the new net ``eco_wdata11`` leaves the spare's output, against the shapes
held from the routed slice. The router kept the same nine through its
repair passes. The exit status 134 is OpenROAD's known abort in its
teardown after the DEF is written, which the script allows for. In the
routed DEF the nearest held shape is the input net of a neighbouring port
spare, ``reg_req_wdata[17]``, whose M2 wire starts at (84.105, 0.855) um and
runs east from the spare's output pin: the port spares stand side by side
at the pair edge (six of them, ``reg_req_wdata`` 11, 15, 16, 17, 23 and 26,
within 83.6 to 84.5 um and 0.54 to 1.08 um), and their input wires pass the
other spares' pins on M2. Whether other port spares' outputs are blocked the same way was
not checked. In route-23 the same patch, with
bit 2 of ``ID``, routed clean. The probe stays in ``make signoff`` and is
listed as failed; a metal-only change that takes ``reg_req_wdata[11]`` on
release 1.4's slice needs another route to that spare's output.

Cells and utilization
---------------------

From ``signoff``'s figures of route-27 and the flow's reports; spares from
``make spare-cost``, hold buffers counted in the routed DEFs (cells named
``holdN``), scan chains from ``make check-scan``:

.. list-table::
   :header-rows: 1

   * - Item
     - Slice, release 1.3 (route-23)
     - Slice, release 1.4 (route-27)
     - Top, release 1.3 (route-23)
     - Top, release 1.4 (route-27)
   * - Placed cells (taps, fill, macros aside)
     - 21,325
     - 21,175
     - 7,595
     - 7,661
   * - Cell area
     - 3,097 um2
     - 3,097 um2
     - 957 um2
     - 975 um2
   * - Spares, tie cells included
     - 272 (1.28% of cells)
     - 272 (1.28% of cells, 1.20% of area, 0.23% of leakage at TT), 22 of
       them port spares; and the 32 cells of the ``ID`` tie block
     - 110 (1.45%)
     - 110 (1.44% of cells, 1.53% of area, 0.31% of leakage at TT)
   * - Hold buffers
     - 212
     - 296
     - 820
     - 713
   * - Scan chains
     - receive 1,083, transmit 1,840
     - receive 1,082, transmit 1,842
     - transmit 3,905, 3,995, 3,899, 3,803
     - transmit 3,912, 4,007, 3,892, 3,806

Synthesis gives the slice 20,692 cells (release 1.3: 20,856). Utilization
stays 57.2% against the 54% that sized the outline.

Flat timing
-----------

``make check-flat`` (both netlists, each slice with its SPEF) on route-27,
worst slack over the eight slices, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - +32
     - +36
   * - func FF
     - +274
     - +4
   * - shift SS
     - +181
     - +36
   * - shift FF
     - +517
     - +4

Release 1.3 read +8 ps of hold at FF in both modes; the +4 ps now is at the
slices' ``comp_err`` outputs (``u_slice_2``), 3.7 ps in the slice budget
table.

Pictures
--------

The routed slice and top of route-27, from ``make pictures``, are
``runs/rtmr_slice_final.png`` and ``runs/rtmr_top_final.png``; the placed
slice and its global-route congestion map are ``runs/rtmr_slice_place.png``
and ``runs/rtmr_slice_congestion.png``.

Route-27, the release run
-------------------------

A clean clone of commit e30839e beside the locked limits, with an empty
HOME: ``make slice-gds slice-abstract top-gds THREADS=8`` took 30 min 27 s.
The testbenches' commits followed; the clone was brought to commit d127664,
which changed no input of a layout stage, and ``make signoff THREADS=8``
ran from 09:27 to 10:45 (``real 78m20.361s``) and found every layout stage
up to date.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``rtmr_slice`` sign-off
     - SIGNOFF FAIL, 28 passed: ``record`` failed on ``excepted_endpoints``
       (664, recorded as 658). After ``signoff run --record`` on the same
       databases, run again: SIGNOFF PASS, 29 checks
   * - ``rtmr_top`` sign-off
     - SIGNOFF FAIL, 27 passed: ``record`` (setup 60.0 ps, recorded as
       113.8; wire length) and ``levels`` (the slice's first run said FAIL).
       Run again with ``--record`` after the slice passed: SIGNOFF OPEN, 28
       passed, ``sdc`` open on its two tool rows, which fail as before
   * - hand-off views
     - passed, four SDC files a level
   * - project checks
     - all pass but ``check-clock-skew``
   * - patch script on bad patches
     - passed
   * - probe eco-2
     - failed (section Probes)
   * - probe views-1
     - passed, largest arc move 0.00 ps

After the release run, ``make check-faults THREADS=8`` on route-27's
databases (8 min 30 s): each of the nine project checks failed on its bad
input with its own line, flat timing's included, whose reader of the port
budgets now takes the budgets' modes.

Not run: ``make model`` (the pair protocol's RTL changed only in the join
condition, which the models leave out); no attempt on the receive tree's
skew; ``make feed-points`` (the top's floorplan is release 1.3's).
