=============================
garua-rtmr Integration Notes
=============================

The engine is one hard block, ``rtmr_top``, placed between the retimer's side
A PHYs on its west edge and side B PHYs on its east edge, with the PHYs
abutting. It holds eight lane slices of ``rtmr_slice``, each hardened once and
placed eight times inside it. The hand-off views are the database, GDS, LEF,
Liberty at the slow, fast and typical corners, netlist, SPEF and the SDC of
each mode at the slow and the fast corner (``LEVEL_MODE_slow.sdc`` and
``LEVEL_MODE_fast.sdc``, each with that corner's clock insertion in its
budgets, to be used at that corner alone), for both levels, built by
``make views`` from the repository.

Placement
=========

The block is 202.348 x 303.520 um (61,417 um2), 1.5 times as tall as it is
wide, and the block's LEF is the reference. It is placed in R0, or in MX where
the configuration source lies south of it, so that side A stays on the west.
Inside, the eight slices (192.348 x 32.940 um each) stand in rows from north
to south with the orientations given in the specification, section Lanes, and
each slice's PHY pins stand within its own row. The slice placements are
listed with the pin order below.

The block uses every routing layer from M1 to M9 over its whole area: signals
on M1 to M7 and the supply mesh on M8 and M9. The chip must not route over
the block, and needs no keep-out around it beyond its own outline, since
every pin lies on the outline and the PHYs abut.

Pin sides
=========

=========== ==========================================================================
Block edge  Connects to
=========== ==========================================================================
west        side A PHYs, four receive lanes and four transmit lanes
east        side B PHYs, four receive lanes and four transmit lanes
north       retimer PLL (``tx_clk``), reset, configuration stream and status, with the
            configuration ports in the middle
south       scan ports
=========== ==========================================================================

A receive lane's pins are its clock, its reset and 40 data bits. A transmit
lane has 40 data bits on ``tx_clk``. The PHY pins lie on M4, the north and
south pins on M5.

Pin order and slice placements
==============================

The PHY pins lie on M4 along the west (side A) and east (side B) edges, each
lane's group level with the slice row that serves it. The tables are written
from the routed top by ``make pin-order`` and list every pin from north to
south, or west to east on the north edge, with its centre.

.. include:: pin_order.rst

Clocks and resets
=================

The chip must provide these clocks. All nine are mutually asynchronous and no
phase relation is needed between them.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Clock
     - Requirement
   * - ``tx_clk``
     - 1.0 GHz from the retimer PLL at the north edge, within 100 ppm, with
       down-spread of up to 5,000 ppm. It must run whenever ``rst_n`` is
       asserted or released.
   * - ``a_rx_clk_LN``, ``b_rx_clk_LN``
     - each PHY lane's recovered clock, 1.0 GHz within 100 ppm with
       down-spread of up to 5,000 ppm. The two lanes of one link direction
       come from one far-end transmitter, so their recovered clocks share its
       frequency and spread and differ only in phase, and their skew must fit
       the pair window (specification, section Windows). A recovered clock may
       stop while its lane's PHY reset is asserted. The lane then stays in
       reset until the clock runs again, even after the PHY reset is released.
   * - all clocks in ``shift``
     - 100 MHz, each from its own port

``rst_n`` resets the whole block. It is asynchronous and active low, and must
be held for at least 8 ``tx_clk`` cycles. Each PHY reset (``a_rx_rst_n_LN``,
``b_rx_rst_n_LN``) is asynchronous and active low and resets that lane's
receive side alone. No order between the resets is needed, and the block
synchronizes every reset release itself.

Scan and test pins
==================

In functional mode ``scan_en`` and ``test_mode`` must be tied to 0. In scan
shift both are 1, and every clock runs at 100 MHz. The block has 12 scan
chains on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Contents
   * - 0 to 7
     - the receive clock of slice 0 to 7
     - that slice's receive chain (``scan_in[k]`` to ``scan_out[k]``)
   * - 8 to 11
     - ``tx_clk``
     - the top's flip-flops of pair channel p and a quarter of the north
       band, then the transmit chains of slices 2p and 2p+1, for chain 8+p

The scan flip-flops have only an inverted output, so a chain inverts at every
stage. The chain order is written to ``build/rtmr_top/scan_chains.txt`` and
``build/rtmr_slice/scan_chains.txt`` by the flow. In release 1.6 (run
route-34, ``make check-scan``, which shifts every chain in simulation) chains
0 to 7 hold 1,082 flip-flops each, and chains 8 to 11 hold 3,891, 4,066,
3,984 and 3,852; a slice's transmit chain holds 1,842.

Port budgets
============

The engine's budgets are given in the specification, section Timing budgets.
They count from the mean clock arrival at the engine's port registers, so the
chip's share of each cycle is what remains of the 1.0 ns period.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Ports
     - What the chip must meet
   * - ``a_rx_data_LN``, ``b_rx_data_LN``
     - The PHY launches on its recovered clock and the data must reach the
       block pin within the engine's 350 ps input budget.
   * - ``a_tx_data_LN``, ``b_tx_data_LN``
     - The engine delivers the data 400 ps before the next ``tx_clk`` edge at
       the PHY, which is all the PHY may take for wire and setup.
   * - ``cfg_in_*``, ``cfg_out_*``
     - 500 ps each way on ``tx_clk``, so the configuration source should sit
       near the middle of the north edge.

Every input is expected to be driven as if by ``BUFx2_ASAP7_75t_R``, and every
output may see 4 fF.

Inside the block, one set of slice port budgets serves all eight placed
contexts. The table gives each slice port with its budget, the clock it is
timed against, and the worst slack over the eight slices from flat timing
(``make check-flat``, both netlists with the extracted parasitics of each
slice, run route-34). It is written by the generator named in its first
line. Flat timing passes in both modes at SS and FF.

.. include:: slice_budgets.rst

The slice's Liberty views are written without any driving cell, so each
setup and hold arc at an input is the slice's own, and a top that times its
own driver up to the slice pin reads the slice as flat timing does. The views
of releases 1.1 and 1.2 counted a ``BUFx2_ASAP7_75t_R`` driver into each data
input's arcs, which read each input's hold up to 17.5 ps better at FF than
the slice has.

Power
=====

VDD and VSS are taken from the block's M9 straps (1.6 um wide, 10.8 um pitch),
which cover the whole die. The block's analysis assumes one bump a rail about
every 50 um, each a 16 um pad on every M9 strap of its net beneath it, VDD
and VSS bumps half a pitch apart in both directions. The chip's bump map must
give at least that.

The static IR-drop limit of 2.5% a rail is shared: 0.8% for a slice from its
M5 straps and 1.7% for the top from the bumps to the slice pins. The chip's
own drop to the bumps comes on top. Sign-off reads these figures against the
typical 0.70 V.

The register files' power is an estimate (1.5 mW per ``fakeregfile_32x46`` and
2.5 mW per ``fakeregfile_64x64`` at full rate), so the power and IR figures are
estimates. Each slice draws its current where the top's M6 straps cross its
M5 straps. The top's analysis sees each slice only through its supply pins, not the
register files inside it, so a register file's local share of the drop in
the top's M6 and M7 straps is not counted at either level.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, run route-34)
     - Slice
     - Top
   * - Power, at the typical corner with the workload's activity
     - 13.54 mW (5.61 mW of it in the register files)
     - 112.0 mW with the eight slices
   * - Static IR drop, VDD
     - 0.58%
     - 0.89%
   * - Static IR drop, VSS
     - 0.55%
     - 1.25%

Spare cells
===========

Both levels hold spare cells for fixes in the metal layers alone, in clusters
among the logic of each unit, as given in the specification, section Spare
cells. Every spare is placed and fixed. Its inputs are tied through its
cluster's own ``TIEHIx1`` and ``TIELOx1`` cells and its outputs are open, so a
fix takes the inputs that it needs off the tie nets. The gates and ties are
dont_touch. The flip-flops are on a leaf of their clock's tree and on no scan
chain. The tables are written from both levels' routed databases by ``make
spare-table``. They count each cell kind by cluster, with each flip-flop under
the clock port that its leaf comes from, and give a cluster's position as the
mean of its cells' centres in the level's own frame.

.. include:: spares.rst

Release 1.6
===========

Release 1.6 keeps release 1.5's slice, revision 4 with the ``ID`` of
0x534C0004, whose sources and layout are unchanged. The top is laid out
again with release 1.5's outline, pins, pin order and floorplan.

.. list-table:: What changes for an integrator against release 1.5
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Change
   * - Pairs
     - A pair joins only when its lanes' errors lie within 2 x band + 3
       words, where release 1.5 took 2 x band + 6. A joined pair ends
       without an unpaired event only where a write of ``EB_TARGET`` or a
       smaller band takes the level difference that its lanes had at the
       join, less their targets' difference, past that distance. With
       nothing written, both lanes adjust every ordered set alike for as
       long as both stay in RUN. A write of ``EB_TARGET`` to one slice of a
       joined pair moves its partner too, as in release 1.5.
   * - Top layout
     - The arbiters take their pair's target writes from the register hop.
       The top's scan chains and spare positions are new.

Release 1.5
===========

Release 1.5 keeps revision 4 of the slice and its ``ID`` of 0x534C0004. Its
outline, pins, pin order and floorplan are those of release 1.4. Both levels
were laid out again.

.. list-table:: What changes for an integrator against release 1.4
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Change
   * - Pairs
     - A joined pair ends without an unpaired event at an OS request whose
       two lanes' errors differ by more than 2 x band + 6 words, and its
       lanes go on solo until they join again. A write of ``EB_TARGET`` to
       one slice of a joined pair can also move its partner, by half the
       step while the pair stays joined, or to within band + 3 words of the
       pair's mean error once the lanes join again, inside the margin of the
       specification's section Operating range.
   * - Slice layout
     - The receive clock tree is rebalanced, and the open outputs of the
       port spares are kept free of other wires on M2 for a metal-only
       change. The slice's views, scan chains and spare positions are new.

Release 1.4
===========

Release 1.4 carries revision 4 of the slice, laid out again in every layer,
and reads ``ID`` as 0x534C0004 (specification, section Revisions). The
slice's outline, pins and pin order are those of release 1.3, so the top's
floorplan and the slices' placements stand. Both levels were laid out again.

.. list-table:: What changes for an integrator against release 1.3
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Change
   * - ``ID``
     - 0x534C0004.
   * - Idle codewords
     - A received idle codeword's 145 IDLE bytes pass through the buffer and
       appear in the output codewords. The engine sends idle codewords only
       while a lane is not in RUN.
   * - Register ranges
     - ``EB_TARGET`` holds 25 to 41 words and ``COMP_CTRL.band`` 0 to 3;
       writes outside are held at the nearest end. A pair joins only when its
       lanes' errors lie within 2 x band + 6 words.
   * - Receive reset
     - With its recovered clock stopped, a lane stays in reset on the
       transmit side after its PHY reset is released, until the clock runs
       again (section Clocks and resets).
   * - Hand-off SDC
     - One file per mode and sign-off corner, each with that corner's
       insertion in its budgets.
   * - Scan budgets
     - 2.0 ns each way in shift at both levels, as the specification gives.
   * - Scan
     - Chains stitched afresh. Their lengths are in the section Scan and test
       pins.

Metal-only changes
==================

A change in the metal layers alone is made on the routed slice of release
1.6, which is release 1.5's, in these steps.

#. Specify the change in the specification and the interface, and write
   the RTL, reference model and testbench changes. The release's own
   sources stay as they are, so that ``make`` still rebuilds its layout.
#. Map the change by hand onto the spares in a patch file
   (``eco/NAME/patch.txt``). ``use`` lines name each spare and the net of
   each pin, ``move`` lines move a pin of an existing cell to another net,
   and ``scan`` lines stitch a new flip-flop into a chain where a hold buffer
   feeds the next flip-flop. New nets are named ``eco_*``. ``SDFHx1`` has
   only ``QN``. An ``AO22x1`` with one input pair tied high is an OR, an
   ``AOI21x1`` with ``A2`` high a NOR, and an ``OAI21x1`` with ``A2`` low a
   NAND.
#. A revision bit of ``ID`` changes by swapping the outputs of its tie-high
   and tie-low cells, two ``move`` lines. An unread input is taken from the
   output of its port spare ``spare_port_0_reg_req_wdata_N``.
#. ``make slice-metal-eco PATCH=eco/NAME/patch.txt`` applies the patch to
   ``build/rtmr_slice/6_final.odb`` and writes ``build/eco/NAME/rtmr_slice``.
   It stops with ``ECO FAIL`` on a spare that doesn't exist, is already used
   or is of another kind. In a scratch session that holds every other wire
   as routing blockage, it routes whole the new nets and those that lost a
   pin, and a branch to each new pin of a net that only gained pins, first
   on M2 and M3, then any net with a port up to its pin's layer. It stops on
   any router marker, and then writes the database, DEF, netlist, SPEF, a
   timing report of the new paths and, with ``slice-metal-eco-gds``, the
   stream.
#. Give the change a sign-off configuration with a ``[frozen]`` table
   against ``build/rtmr_slice/6_final.odb`` that keeps V3, M4, V4 and M5,
   and run ``equiv`` and ``frozen`` first, then the whole sign-off. Write the
   slice's views again and time the top with them, since a newly read input
   gains its arcs only then.
#. An input port's new path may need hold delay at the fast corner. Only
   spare buffers can give it.
