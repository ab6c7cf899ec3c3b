Release 1.3, runs route-19 to route-25
======================================

Release 1.3 is the slice's respin, revision 3, in every layer: revision 2's
registers in the sources, ``ID`` 0x534C0003 with bits 15:0 from a tie block,
the 22 unread data inputs brought to port spares, the spares' nets routed on
M1 to M3, the clock trees changed at the causes of the skew that releases 1.1
and 1.2 missed, and timing views without a driving cell. Both levels were
laid out again from synthesis; the slice keeps release 1.1's outline, pins
and pin order, and the top its floorplan and the slices' placements.

Route-19 to route-22 were made at the head of main on the way to the
release; route-22's databases were lost with its machine. Route-23 is
``make signoff THREADS=8`` at commit e79e29e on a new machine, with an empty
build folder: every figure that route-22's log gave (the slice's placed
cells, cell area, and the flow's setup and hold at global route and after
the ECO) came out the same. Route-23's databases are the ones measured in
this record, and ``signoff.csv`` was recorded from them. Route-25 is the
release run (section Route-25, the release run).

Runs on the way
---------------

- Route-19: the receive tree's west branches, under the correction buffer,
  were late, and the slice's setup after routing was -3.9 ps at SS on ``u_rx_check.check_valid`` to
  ``u_rx_decode.locate_symbol[5]``, launched through ``clkbuf_3_2`` at
  283.7 ps. The timing ECO, which then also repaired setup with a margin,
  took it to -11.8 ps. The setup margin was taken out of the ECO again, and
  the west branch buffers (``clkbuf_3_0``, ``clkbuf_3_2`` of
  ``rx_clk_regs``) are fed from their parent's input net, one level higher.
  Stopped.
- Route-20: the ECO for a 0.1 ps hold miss stopped in detailed routing with
  DRT-1231 on ``u_corr_log.entries[194]/SE``, a 17-pin net that the patch
  had not touched. The ECO now runs only where hold falls below 5 ps and
  repairs to 8 ps; where the router stops on a pin without an access point,
  every net is routed again on its global route, followed by the repair
  rounds of the routing stage.
- Route-21: that fallback, then without repair rounds, left 81 markers;
  stopped. The fallback now runs the routing stage's repair rounds
  (``flow/route_markers.tcl``) and stops with an error where markers remain.
  No later run has needed the fallback, so it has not run in a whole flow.
- Route-22: the slice's ECO found nothing to repair (hold +7.9 ps at FF); the
  slice's sign-off failed only ``record``, since ``signoff.csv`` still held
  release 1.1's cell area. The run ended with its machine during the top's
  sign-off.
- Trial copy-1, on route-23's sources: the far-sink copies of leaf buffers
  were given the smallest clock buffer, since the six flops of one copy
  (``clkbuf_leaf_33_rx_clk_regs_far_0``, ``BUFx8``) arrived 2 ps ahead of
  their neighbours and were the receive clock's earliest. Routed, the
  receive skew at SS fell from 30.0 to 29.3 ps and the transmit skew from
  23.2 to 18.6 ps, but the slice's setup at SS fell from +23.3 to +11.6 ps,
  on ``u_rx_check.check_syndromes[0]`` to ``u_rx_decode.locate_symbol[5]``,
  where an ``INVx1`` drives 12.8 fF with a 203 ps slew. That is below the
  specification's +20 ps, and the change was not taken.

Clock skew in the slice
-----------------------

``make check-clock-skew`` on route-23's routed slice, with its extracted
parasitics, and the same script on release 1.1's slice rebuilt at commit
551c11d (``make slice-gds THREADS=4``; its skew at SS equals route-16's), in
ps:

.. list-table:: Flop skew, arrival midway between early and late
   :header-rows: 1

   * - Clock, corner
     - Release 1.1
     - Release 1.3 (route-23)
   * - ``rx_clk`` SS
     - 46.9 (228.1 to 275.1)
     - 30.0 (229.6 to 259.6), 0.008 over the bound
   * - ``rx_clk`` FF
     - 42.3 (122.3 to 164.6)
     - 17.9 (133.3 to 151.1)
   * - ``tx_clk`` SS
     - 45.2 (200.9 to 246.1)
     - 23.2 (201.0 to 224.2)
   * - ``tx_clk`` FF
     - 35.8 (110.0 to 145.8)
     - 24.6 (110.6 to 135.2)

The register files' clocks lead their flops' mean inside the window of 0 to
55 ps in route-23: at SS the write clocks by 31.4 to 38.4 ps and the
correction buffer's read clock by 40.0 ps on ``rx_clk``, and the elastic
buffer banks' read clocks by 17.3 (even) and 22.0 ps (odd) on ``tx_clk``;
at FF by 23.2 to 28.8 ps and by 7.2 and 10.9 ps. In release 1.1 the even
bank's read clock arrived 2.4 ps behind the mean at SS and 4.3 ps at FF.

Structure of the trees, from ``make probe-clock-tree`` (buffers, inverters
and clock gates above the flip-flops, the register files' branches aside;
the level of a flop is the count of those cells between it and the port):

.. list-table:: Clock trees of the slice
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.3 (route-23)
   * - ``rx_clk``
     - 130 buffers, 1 gate; 1,078 flops at level 5, 33 at 6
     - 130 buffers, 1 gate; 296 flops at level 4, 782 at 5, 33 at 7
   * - ``rx_clk`` latest at SS
     - ``u_eb_ctrl.u_request_sync.stage1`` 275.1 ps, then
       ``u_rx_correct.eb_wr_data[*]`` 271.3 ps at the south edge below the
       correction buffer (80 um, 0.5 to 3.2 um)
     - ``u_eb_ctrl.mark_valid[15]`` and ``mark_kind[15]`` 259.6 ps, at (150.4,
       26.5) um
   * - ``tx_clk``
     - 301 buffers, 39 gates; 1,137 flops at level 6, 728 at 7
     - 409 buffers, 95 gates; 1,137 flops at level 6, 731 at 7
   * - ``tx_clk`` latest at SS
     - ``u_corr_log.entries[901]``, ``[911]``, ``[906]`` 246.1 to 245.9 ps,
       on far-sink copies of gated log entry clocks
     - the spare flops ``spare_log_1_flop_tx`` and ``spare_log_1_reset_flop_tx``
       224.2 ps, then ``u_eb_ctrl.u_write_sync.stage1[*]`` 222.7 ps

On the transmit clock, each gated log entry now has a copy of its clock gate
for each cluster of its flops (56 copies), so no gate needs far-sink copies,
and the 19 flops that arrived last in release 1.1 are gone from the tail;
the transmit skew is 23.2 ps. On the receive clock, the south-edge flops
below the correction buffer (``u_rx_correct.eb_wr_data[*]``), release 1.1's
latest at 271.3 ps, arrive at 245.7 to 252.4 ps, and the west branches, fed
a level higher, are now the earliest: ``u_rx_correct.write_address[*]`` at 229.6 ps on
a far-sink copy of the correction buffer's write clock leaf, and the
alignment flops on ``clkbuf_leaf_34`` at 231.7 ps. The latest are the
elastic buffer's marks on ``clkbuf_leaf_78`` and ``74`` at 258 to 259.6 ps,
east of the odd bank. The 30.0 ps is that spread; trial copy-1 shows that a
few picoseconds more come only with a layout that misses setup.

Timing views
------------

The budget SDCs of both levels now set the data inputs' driving cell only
outside ``::timing_model``, as they did for the clock ports, so the views
carry the slice's own arcs. Probe views-1 (``make probe-view-driver``, in
route-23's ``make signoff``) writes a second set of views with every driving
cell left out, compares each arc and runs ``signoff``'s ``slack`` check on
the top with them::

    slow setup_rising: 78 arcs, without the driver from +0.0 ps (comp_dec_valid) to +0.0 ps (tx_rst_n)
    slow hold_rising: 76 arcs, without the driver from +0.0 ps (comp_dec_valid) to +0.0 ps (tx_rst_n)
    fast setup_rising: 78 arcs, without the driver from +0.0 ps (comp_dec_valid) to +0.0 ps (tx_rst_n)
    fast hold_rising: 76 arcs, without the driver from +0.0 ps (comp_dec_valid) to +0.0 ps (tx_rst_n)
    views: largest arc move +0.00 ps (none), within 0.1 ps of the views without drivers
    top hold/func/FF with the probe's views: pass 0.010632 ns (at least 0), u_reg_hop_0.up_rsp_rdata[31]$_SDFF_PN0_/QN to u_cfg_decoder.waiting[8]$_SDFF_PN0_/SI

On release 1.1's views the same probe moved the inputs' hold arcs by up to
17.5 ps at FF (51.7 ps at SS) and their setup arcs by up to 20.6 ps (68.2
ps at SS) (*Release 1.2, slice revision 2 by metal-only ECO, runs rev2-1 to
rev2-6*, section Probe views-1). The top was laid out and signed off with the
new views: its hold at FF is +10.6 ps with either set, on a path inside the
top. There is one setup and one hold arc more than in release 1.1
(``reg_req_wdata[6]``, read since revision 2); the 22 unread inputs, which
end at port spares, have none.

Probe eco-2
-----------

Probe eco-2 (``make probe-eco-2``, ``tests/probes/eco_2/patch.txt``), in
route-23's ``make signoff``: on route-23's routed slice, in its own folder
``build/eco/eco_2``, the ECO scripts flip ``ID`` bit 2 (the bit's net moves
from its tie-low cell to the tie-high cell beside it) and take
``reg_req_wdata[11]`` through its port spare ``spare_port_0_reg_req_wdata_11``
into the spare flip-flop ``spare_registers_0_flop_tx``::

    eco: u_slice_regs.u_revision.g_bit\[2\].high keeps one pin and no wiring
    eco: 2 spares used, 2 pins moved, 0 flops stitched, 4 nets changed, 3 of them routed again whole
    held 21350 nets as 929072 blockage shapes; 3 nets to route, 0 of them as branches
    PASS  frozen       11 of 11 items passed, 55 s

``signoff``'s ``frozen`` check against route-23's slice, with V3, M4, V4
and M5 held and no ``except``: 0 changes in ports, clock tree, placement,
base layers, pins, pin order, outline, V3, M4, V4 and M5; 0 cells added,
removed, resized or moved; 3 nets rerouted (``eco_wdata11``,
``spare_registers_0_low`` and the bit's ``low`` net), all on M1 to M3. The
patched slice's report reads setup +23.3 ps at SS and hold +7.9 ps at FF,
as before the patch. Route-22's run of the probe gave the same figures.

Cells and utilization
---------------------

From ``signoff``'s figures of route-23 and the flow's reports; spares from
``make spare-cost``, hold buffers counted in the routed DEFs, scan chains
from ``make check-scan``:

.. list-table:: Cells and utilization
   :header-rows: 1

   * - Item
     - Slice, release 1.1 (route-16)
     - Slice, release 1.3 (route-23)
     - Top, release 1.1 (route-16)
     - Top, release 1.3 (route-23)
   * - Placed cells (taps, fill, macros aside)
     - 20,974
     - 21,325
     - 7,609
     - 7,595
   * - Cell area
     - 2,998 um2
     - 3,097 um2
     - 962 um2
     - 957 um2
   * - Utilization (``signoff``)
     - 55.6%
     - 57.2%
     - not recorded
     - 84.5% (the slices counted as macros)
   * - Spares, tie cells included
     - 250 (1.2% of cells)
     - 272 (1.28% of cells, 1.20% of area, 0.23% of leakage at TT), 22 of
       them port spares; and the 32 cells of the ``ID`` tie block
     - 110 (1.5%)
     - 110 (1.45% of cells, 1.55% of area, 0.33% of leakage at TT)
   * - Hold buffers
     - 342
     - 212
     - 798
     - 820
   * - Scan chains
     - receive 1,083, transmit 1,837
     - receive 1,083, transmit 1,840
     - receive 1,083 in each slice; transmit 3,900, 3,989, 3,891, 3,798
     - receive 1,083 in each slice; transmit 3,905, 3,995, 3,899, 3,803

The slice has 351 cells more than release 1.1's, the 22 port spares, the
32 tie cells and 56 clock gate copies among them, and 130 hold buffers
fewer. Utilization is 57.2% against the 54% that sized the outline, which
the slice keeps.

Worst paths
-----------

Worst paths of ``signoff``'s reports on route-23, ``func`` mode. The
excerpts keep the launch and capture clock pins, the endpoint and the slack
lines, and leave out the clock tree's and the data path's cells (times in
ns):

- Slice, setup at SS, +23.3 ps: ``u_slice_regs.access_addr[3]`` to the
  enable of ``u_corr_log.g_entry[11].u_gate.u_icg_copy_1``, one of the clock
  gate copies, whose clock comes early through the transmit clock's gate
  tree::

      0.2271 ^ u_slice_regs.access_addr[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.9755 ^ u_corr_log.g_entry[11].u_gate.u_icg_copy_1/ENA (ICGx1_ASAP7_75t_R)
      1.1196 ^ u_corr_log.g_entry[11].u_gate.u_icg_copy_1/CLK (ICGx1_ASAP7_75t_R)
     -0.0909    0.9987   library setup time
                0.0233   slack (MET)

- Slice, hold at FF, +7.9 ps: a scan hop from
  ``u_slice_regs.u_count_codewords.value[28]`` to
  ``u_slice_regs.eb_target[4]/SI``::

      0.1059 ^ u_slice_regs.u_count_codewords.value[28]$_SDFF_PP0_/CLK
      0.1518 v u_slice_regs.eb_target[4]$_SDFFE_PN0P_/SI
      0.1333 ^ u_slice_regs.eb_target[4]$_SDFFE_PN0P_/CLK
                0.0079   slack (MET)

- Slice, hold at SS, +16.0 ps: ``reg_req_addr[2]`` through its port buffer
  into ``u_slice_regs.access_addr[2]``, with the port's budget; setup at FF
  +264.0 ps, ``tx_rst_n`` to a counter's clock gate.
- Top, setup at SS, +113.8 ps: ``cfg_out_ready`` to
  ``u_cfg_decoder.cfg_out_valid``, with its input budget counted from
  ``u_reg_hop_1.up_rsp_rdata[12]`` at 0.4104 ns; capture at 1.3660 ns.
- Top, hold at FF, +10.6 ps: a scan hop from
  ``u_reg_hop_0.up_rsp_rdata[31]`` through ``hold2007`` to
  ``u_cfg_decoder.waiting[8]/SI``::

      0.2065 ^ u_reg_hop_0.up_rsp_rdata[31]$_SDFF_PN0_/CLK
      0.2595 v u_cfg_decoder.waiting[8]$_SDFF_PN0_/SI
      0.2565 ^ u_cfg_decoder.waiting[8]$_SDFF_PN0_/CLK
     -0.0230    0.2415   clock reconvergence pessimism
                0.0106   slack (MET)

- Top, hold at SS, +49.5 ps: a scan hop inside the configuration decoder,
  ``u_cfg_decoder.rsp_rdata_in[30]`` to ``req_wdata[30]/SI``; setup at FF
  +293.3 ps, ``cfg_out_ready`` to ``u_cfg_decoder.cfg_in_ready``.

Flat timing (``make check-flat``: both netlists, each slice with its SPEF)
is clean in both modes: ``func`` setup +30 ps and hold +36 ps at SS, setup
+309 ps and hold +8 ps at FF; ``shift`` setup +139 ps and hold +36 ps at SS,
setup +464 ps and hold +8 ps at FF. Its worst hold at the slice ports is
+8.5 ps at FF on ``comp_err[7:0]`` of ``u_slice_3``.

Layout pictures
---------------

The routed slice and top of route-23, from ``make pictures``, are
``rtmr_slice_final.png`` and ``rtmr_top_final.png`` in this folder, beside
release 1.1's ``rtmr_slice_final_1_1.png`` and ``rtmr_top_final_1_1.png``.
The placed slice and its global-route congestion map are
``rtmr_slice_place.png`` and ``rtmr_slice_congestion.png``.

Route-25, the release run
-------------------------

Route-24, ``make signoff THREADS=8`` at commit c9e7497 from a clean clone
with an empty HOME, ran in a folder with no copy of the locked limits
beside it, so that ``signoff``'s ``lock`` check was not applicable
(``SIGNOFF PASS rtmr_slice: 28 passed; not applicable: lock, ...``). It was
stopped in the top's flow, and the release run was made again from a
clone beside a copy of the locked limits.

Route-25, the release run, is ``make signoff THREADS=8`` from a clean clone
of commit 259c781 (c9e7497 with the layout pictures and the generated spare
table and slice budgets) with an empty HOME, 20:55 to 23:01 (2 h 6 min).
Both levels' routed DEFs equal route-23's byte for byte, and every sign-off
figure but the RTL simulation's time equals route-23's::

    SIGNOFF PASS rtmr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rtmr_top (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults
    checks failed: clock-skew
    PASS  frozen       11 of 11 items passed, 45 s
    views: largest arc move +0.00 ps (none), within 0.1 ps of the views without drivers
    failed: rtmr_top sign-off
    failed: project checks
    7 passed, 2 failed

The two failed steps are the top's OPEN verdict, which the make target
counts as a miss, and the clock skew check (``rx_clk`` 30.0 ps at SS, as in
route-23). The patch script stopped on each of its three bad patches, probe
eco-2 gave route-23's figures, and flat timing, scan shift, four-state
reset, SLVT, channels, compensation latency, spares and spare layers passed
with route-23's figures.

The top's ``sdc`` items are its two tool rows, tried again with signoff 1.6d:
the command reads the PHY input budgets as [0.1645, 0.5425] ns from the
slices' clock pins, and the output budgets as low as [0.0297, 0.4007] ns,
in the groups that it lists, from the top's own flops; flat timing, which
counts from the slice registers, passes.

Not run
-------

- ``make check-faults`` is not part of ``make signoff``. Run on route-23's
  databases after it (7 min 19 s, 4 threads), each of its nine targets
  failed on its bad input with its own line, as it must: a bypassed scan flop
  (``FAIL 1 of 2 chains shift as listed``), a framing counter without reset,
  a 20 ns gate in ``u_slice_5``, an all-SLVT slice, pairs 2 and 3 moved 12 um
  south, an arbiter with three more input stages, three buffers on one leaf
  net (``FAIL tx_clk skew 95.7 ps at slow is over 60 ps``), a moved spare
  gate with a resized spare flop and a port spare tied low, and a spare tie
  net taken up to M4.
- ``make model`` (the Murphi models of the pair protocol) was not run for
  this release; the protocol's RTL is release 1.1's, on which it found no
  error at commit 4b366d6.
- Trial copy-1 was judged by the flow's reports and ``make check-clock-skew``
  only; no sign-off run was made on it.
- Route-19 to route-21 kept no figures beyond those given above, and
  route-22's databases were lost with its machine.
- The flow's ``make lvs`` is not used; sign-off's ``lvs`` check traces the
  GDS to the cells' pins at both levels, since the kit has no LVS deck.
