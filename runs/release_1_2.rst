Release 1.2, slice revision 2 by metal-only ECO, runs rev2-1 to rev2-6
=====================================================================

Revision 2 of the slice adds ``EVENTS.run_lost`` and reads ``ID`` as
0x534C0002 (specification, section Revisions). It is made on release 1.1's
routed slice (route-16's databases, commit 551c11d) in the metal layers
alone. The RTL change is a patch on a copy of the sources, which the base's
synthesis script turns into the netlist that ``equiv`` compares. The gates
are mapped by hand onto 13 placed spares in ``eco/rtmr_slice_r2/patch.txt``,
and ``make r2-slice`` (``eco/metal_eco.sh``) applies the patch, routes the
changed nets with every other wire held and writes the revision's database,
DEF, netlist, SPEF and stream under ``build/r2``. The top keeps release
1.1's databases, and its stream carries the revision's slice.

The patch
---------

The new logic sits in four clusters along the pair edge, beside the
register block, the log and the buffer read logic.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Spare
     - Cell
     - Function
   * - ``registers_0_buf``
     - ``BUFx2``
     - the buffer of port ``reg_req_wdata[6]``
   * - ``registers_0_flop_tx``
     - ``SDFHx1``
     - ``access_wdata[6]``
   * - ``buffer_read_0_mux2``
     - ``AO22x1``
     - ``tx_rst_n & running``, from the reset buffer beside the cluster
   * - ``buffer_read_0_flop_tx``
     - ``SDFHx1``
     - ``running_last``
   * - ``buffer_read_0_nor2``
     - ``NOR2x1``
     - ``run_lost = running_last & ~running``
   * - ``registers_0_nor2``
     - ``NOR2x1``
     - the clear: a write to ``EVENTS`` with data bit 6
   * - ``registers_0_aoi21``
     - ``AOI21x1``
     - ``events[6]`` held unless cleared (``A2`` high, a NOR)
   * - ``registers_0_mux2``
     - ``AO22x1``
     - the next ``events[6]``, reset, set or held
   * - ``log_2_flop_tx``
     - ``SDFHx1``
     - ``events[6]``
   * - ``registers_0_oai21``
     - ``OAI21x1``
     - the ``EVENTS`` address, inverted (``A2`` low, a NAND)
   * - ``log_2_nor2``
     - ``NOR2x1``
     - ``events[6]`` at the ``EVENTS`` address
   * - ``registers_1_mux2``
     - ``AO22x1``
     - read data bit 6: that term ORed into the read data's own OR
   * - ``log_2_mux2``
     - ``AO22x1``
     - read data bit 1: the address-0 term ORed in, and taken off bit 0 by a
       pin moved to the cluster's tie-low net

Three pins of release 1.1's cells move, and the three new flip-flops join
the transmit chain where a hold buffer feeds the next flip-flop, so the chain
grows from 1,837 to 1,840 flip-flops. ``equiv`` proves the patched slice
equal to the revision's synthesis. On bad patches the script stops with one
line each (``make eco-patch-faults``)::

    ECO FAIL spare spare_registers_9_buf does not exist
    ECO FAIL spare spare_registers_0_buf is already used: A is on reg_req_wdata[6]
    ECO FAIL spare spare_registers_0_nor2 is a NOR2x1_ASAP7_75t_R, not a NAND2x1_ASAP7_75t_R

The route with held wires
-------------------------

A scratch DEF is routed in a session of its own. Every unchanged net leaves
``NETS`` and its wiring becomes routing blockage of the same shapes. A net
that only gains pins keeps its wiring as the shapes of one pin, so the router
adds a branch to each new pin. A new net, or one that loses a pin, is routed
whole. The first pass routes on M2 and M3, with the level's own global-route
layer adjustments. The second routes ``reg_req_wdata[6]``, whose pin lies on
M5, with M2 to M5. The result is spliced into the patched DEF, and the
database is read back from it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run rev2-5
     - Pass 1 (M2, M3)
     - Pass 2 (M2 to M5)
   * - Nets routed
     - 36, 13 of them branches
     - 1
   * - Router markers at the end
     - 0
     - 0
   * - Wire added (router's totals)
     - 179 um on M2, 223 um on M3
     - 1 um on M2, 3 um on M3, 9 um on M4

``signoff``'s ``frozen`` check on the result (run rev2-5), with the four
nets below under ``frozen.except``::

    pass ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
    pass layer/V3, layer/M4, layer/V4, layer/M5: 0 changes
    note: layer/V3: frozen.except allows 4 changes   (M4 4, V4 1, M5 1)
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=37

Without the list, it names these changes from V3 up::

    fail layer/V3: spare_buffer_read_0_low (VIA34 gone from 130.401 4.14), spare_registers_0_low
        (VIA34 gone from 93.285 3.42), spare_registers_1_low (VIA34 gone from 119.817 3.132),
        reg_req_wdata[6] (VIA34 new at 83.421 0.204)
    fail layer/V4: reg_req_wdata[6] (VIA45 new at 82.908 0.204)

``reg_req_wdata[6]``, which release 1.1 left unconnected at its M5 pin, needs
the upper layers: its route drops from the pin through V4 and V3, and the
global router sent it 8.7 um along the pair edge on M4 before it turns down
to the buffer on M3 and M2. The three tie-low nets lost pins to the
revision, so they are routed again whole, on M2 and M3, and each loses the
one short M4 jog (with its two VIA34) that it had. Every other wire and via
from V3 up is release 1.1's. M1 to M3, V1 and V2 change for the 37 rerouted
nets.

Timing and sign-off
-------------------

The new paths, from the ECO's own report of run rev2-6
(``build/r2/rtmr_slice/logs/6_final.report.log``, both corners in one session
with the flow's port budgets), worst first:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - New path
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - ``corr_log.read_index[1]`` to ``reg_rsp_rdata[6]``, through the new
       read term
     - +99.3 ps
     -
     -
   * - ``corr_log.read_index[1]`` to ``reg_rsp_rdata[1]``, through the ID term
     - +122.2 ps
     -
     -
   * - ``tx_rst_n`` to ``events[6]``
     - +126.2 ps
     -
     -
   * - ``reg_req_wdata[6]`` (40 ps minimum input delay) to ``access_wdata[6]``
     -
     - +24.9 ps
     - +19.7 ps
   * - the scan link into ``events[6]`` (shift path)
     -
     - +50.4 ps
     - +7.6 ps

The input's hold at FF needed no delay beyond the spare buffer that serves as
the port's buffer and its 10 um of wire.

.. list-table:: The slice before and after, ``signoff``
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (route-16)
     - Revision 2 (rev2-5)
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks, ``frozen`` among them
   * - Setup at SS
     - +30.0 ps
     - +29.6 ps (``tx_rst_n`` to a clock gate enable)
   * - Hold at SS
     - +15.7 ps
     - +16.0 ps
   * - Hold at FF
     - +7.5 ps
     - +7.5 ps (a scan link of the correction log)
   * - Power at TT
     - 13.44 mW
     - 13.44 mW
   * - Cells, cell area
     - 20,974, 2,997.9 um2
     - 20,974, 2,997.9 um2
   * - Transmit scan chain
     - 1,837 flip-flops
     - 1,840 flip-flops

.. figure:: rtmr_slice_r2_patch.png

   The pair edge from x 80 to 136 um, y 0 to 16 um, with only the wiring of
   the 37 changed nets drawn: release 1.1 above, revision 2 below
   (``make r2-pictures``).

Runs that decided the method
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - What was seen
     - What followed
   * - rev2-1
     - Scratch trials. Held nets made special in the scratch DEF stopped the
       detailed router with signal 11 while it read the design, with or
       without their pins; as routing blockage they routed. Every changed
       net routed whole on M2 to M5 left 2 markers and 209 um of new M4 and
       45 um of M5. With branches for nets that only gain pins, 1 marker
       stayed: the output of ``registers_0_nand2`` had no pin access free of
       the wiring above it. On M2 and M3 alone, the held ports of other nets
       (one-pin nets beside their own wiring, as blockage) gave 144 markers
       on M4 and M5.
     - The patch takes the cluster's OAI21 as the NAND. Branches start only
       on the pass's layers, and held ports become blockage too: 0 markers.
   * - rev2-2
     - Flow setup at SS fell from +29.8 to +17.8 ps: the AO22 for
       ``running_last`` on ``net1360`` slowed ``place1360`` to 101.8 ps on the
       reset path to a clock gate enable. ``frozen`` showed V3 and M4 changed
       at the three tie nets' M4 jogs.
     - The AO22 takes ``tx_rst_n`` from ``net1359``, whose buffer stands
       beside the cluster: setup +35.0 ps.
   * - rev2-3
     - Wires of nets that lose pins cut back instead of routed again: the
       via on the lost pin and every piece left hanging removed. One router
       marker stayed in pass 1 (an M2 end-of-line keep-out of
       ``r2_events6_read``).
     - The scratch global route takes the level's own layer adjustments (M2
       0.25, M3 0.1): 0 markers.
   * - rev2-4
     - OpenROAD aborted at exit after writing the routed DEF ("double free
       or corruption") and then hung in its stack trace. With the pieces above
       M3 kept where they hung, ``frozen`` passed but for the port net. The
       sign-off ``routing`` check failed on 9 Min_Area and 3 Corner_Spacing
       rules at the cut-back tie nets and one chain link, whose remnants
       the scratch router never checked.
     - The route counts as done once its DEF is complete and is stopped a
       minute later. Nets that lose pins are routed whole again, and the
       three tie nets' M4 jogs go under ``frozen.except``.
   * - rev2-5
     - 0 markers in both passes; ``routing`` passes and the slice signs
       off. The project's checks then read the unchanged clock tree 8 ps
       faster than release 1.1's (skew 38.8 against 46.9 ps at SS): the
       database, read back from its DEF over the technology LEF, had lost
       the layer and via RC that the flow sets, so the ECO's own extraction
       merged every via node (488 clock nets with other RC networks).
       ``signoff`` sets the via resistance itself, so its verdict stood.
     - The revision's databases take the start database's layer and via RC
       (commit 127f3e7).
   * - rev2-6
     - The same route as rev2-5. The ECO's SPEF now equals release 1.1's on
       every unchanged clock net, and the skew check reads 46.9 and 45.2 ps
       at SS, as for release 1.1.
     - the run of record, whose figures follow

Release run route-17
--------------------

Route-17 was ``make signoff THREADS=8`` from a clean checkout of commit
127f3e7 with an empty HOME, 2 h 53 min. The release 1.1 steps gave route-16's
results, and the slice's routed DEF equals route-16's. The revision's ECO,
views and top stream passed, as did the patch script's bad patches and the
project's checks on the revision but ``check-clock-skew``. The revision's
slice sign-off failed::

    ERROR size         error run: files.synth: there is no file build/r2/rtmr_slice/1_synth.v
    FAIL  record       fail measured: 1 recorded figures were not measured: synth_cells
    SIGNOFF FAIL rtmr_slice_r2 (not signed off): 26 passed; failed: gatesim, size, equiv, record

``make signoff`` never built the revision's synthesis, which the working
tree had from ``make r2-synth``. The revision's top then failed ``levels``
alone. Commit 2b6a610 makes ``make r2-slice`` build the synthesis. In
route-17's folder, ``make r2-synth`` and the revision's slice sign-off gave
``SIGNOFF PASS rtmr_slice_r2: 30 passed``, ``record`` among them, on
route-17's databases. A clean release run of a commit with the fix has not
been made.

Release run route-18
--------------------

Route-18 was ``make signoff THREADS=8`` from a clean checkout of commit
2984e28 with an empty HOME, 3 h 8 min (10:20 to 13:28; probe views-1 ran
beside it in its first half hour). Every step ended as listed
for release 1.2; the four failed steps are the top's open tool rows at both
releases and the clock skew check at both::

    SIGNOFF PASS rtmr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN rtmr_top (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults
    checks failed: clock-skew
    SIGNOFF PASS rtmr_slice_r2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN rtmr_top_r2 (not signed off): 30 passed; open: sdc; not applicable: antenna, rebuilt, faults
    checks failed: clock-skew
    === revision 2 patch script on bad patches: passed
    failed: rtmr_top sign-off
    failed: project checks
    failed: revision 2 top sign-off
    failed: revision 2 project checks
    8 passed, 4 failed

The release 1.1 slice's routed DEF equals route-16's byte for byte, and the
revision's routed DEF equals rev2-6's and route-17's; the revision's ECO
report equals rev2-6's line for line. The figures are therefore those of
route-16 and rev2-6:

- ``rtmr_slice``: setup +30.0 ps at SS, hold +15.7 ps at SS and +7.5 ps at
  FF, 13.44 mW at TT.
- ``rtmr_top``: setup +79.8 ps at SS, hold +53.1 ps at SS and +13.7 ps at
  FF; ``sdc`` open on its two tool rows.
- ``rtmr_slice_r2``: ``frozen`` 12 of 12, with 0 cells added, removed,
  resized or moved and 37 nets rerouted; ``equiv``, ``rtl``, ``bench``,
  ``gatesim``, ``mutants``, ``lock`` and ``record`` pass. Setup +29.6 ps at
  SS, hold +16.0 ps at SS and +7.5 ps at FF, 13.44 mW at TT.
- ``rtmr_top_r2``: ``frozen`` 26 of 26 and ``levels`` pass; ``sdc`` open on
  its two tool rows; timing as release 1.1's top.
- The revision's project checks: flat timing func +30/+33 ps at SS and
  +282/+8 ps at FF (setup/hold), shift +117/+33 ps at SS and +465/+8 ps at
  FF; 14 chains shift (slice 1,083 and 1,840; top transmit 3,906, 3,995,
  3,897 and 3,804); no unknown output after reset; SLVT 0.6%; channels
  6.02 um; compensation decision 3 cycles; clock skew 46.9 and 45.2 ps at SS
  (the ``clock_skew`` row).

Probe views-1: the slice's views without the data inputs' driving cell
----------------------------------------------------------------------

The slice's timing views (``flow/abstract.tcl``) are written one corner a
session and without the clock ports' driving cell, but the budget SDC's
BUFx2 driving cell on the data inputs stays. ``write_timing_model`` counts
that driver's delay into each input's setup and hold arc, while the top
times its own driver up to the slice's pin as well. Probe views-1
(``make probe-view-driver``, ``tests/probes/view_driver.sh``, on route-16's
and rev2-6's databases, 3 threads each side by side, and again at 4 threads
with the same lines) writes a second set of views with the
data inputs' driver also left out under the timing model, compares the arcs
and runs ``signoff``'s ``slack`` check on the top with them. Release 1.1's
lines follow; revision 2's arcs move by the same figures (one setup and one
hold arc more, for ``reg_req_wdata[6]``), and its top reads hold +13.4 ps
(0.013362 ns) at FF on the same path::

    slow setup_rising: 77 arcs, without the driver from -68.2 ps (rx_rst_n) to -5.8 ps (rx_data[31])
    slow hold_rising: 75 arcs, without the driver from +5.0 ps (rx_data[31]) to +51.7 ps (comp_rsp_tag[0])
    fast setup_rising: 77 arcs, without the driver from -20.6 ps (rx_rst_n) to -2.5 ps (rx_data[31])
    fast hold_rising: 75 arcs, without the driver from +2.2 ps (rx_data[31]) to +17.5 ps (comp_rsp_tag[0])
    top hold/func/FF with the probe's views: pass 0.013384 ns (at least 0), u_reg_hop_0.reg_req_wdata[0]$_DFFE_PP_/QN to u_slice_1/reg_req_wdata[0]

So the views of record read each slice input's hold up to 17.5 ps better at
FF (51.7 ps at SS) than the slice has, and its setup up to 20.6 ps (68.2 ps
at SS) worse. The top's sign-off with the views of record gives hold +13.7 ps
at FF; with the probe's views +13.4 ps, on a path into ``u_slice_1``'s
``reg_req_wdata[0]``. Setup at SS is unchanged (+79.8 ps, the top's own
path). Flat timing (``make check-flat``), which times the slices'
netlists and SPEF and no view, is the check that stands for paths across
the slice's edge, and is clean in both modes at SS and FF. The views are
left as they are: writing them without the driver changes release 1.1's
views, which this release keeps. The fix belongs to the next base release,
with the top's sign-off run again on the new views.
