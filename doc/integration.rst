=============================
garua-rtmr Integration Notes
=============================

The engine is one hard block, ``rtmr_top``, placed between the retimer's side
A PHYs on its west edge and side B PHYs on its east edge, with the PHYs
abutting. It holds eight lane slices of ``rtmr_slice``, each hardened once and
placed eight times inside it. The hand-off views are the GDS, LEF, Liberty,
netlist, SPEF and SDC of both levels, built by make from the repository.

Placement
=========

The block is placed in R0, or in MX where the configuration source lies south
of it, so that side A stays on the west. Its outline is about 218 x 327 um, 1.5
times as tall as it is wide. The final size is the one in the block's LEF.
Inside, the eight slices stand in rows from north to south with the
orientations given in the specification, section Lanes, and each slice's PHY
pins stand within its own row.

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
lane has 40 data bits on ``tx_clk``. The pin layers are given in the
specification, section Pin sides. The block routes signals up to M7 and
carries its supply on M8 and M9.

PHY-side pin order
==================

The PHY pins lie on M4 along the west (side A) and east (side B) edges, each
lane's group level with the slice row that serves it. The tables are written
from the placed top by ``make pin-order`` and list every pin from north to
south with its centre.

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
     - each PHY lane's recovered clock, 1.0 GHz within 100 ppm with its own
       down-spread of up to 5,000 ppm. It may stop while the lane's PHY
       reset is asserted.
   * - all clocks in ``shift``
     - 100 MHz, each from its own port

``rst_n`` resets the whole block. It is asynchronous and active low, and must
be held for at least 8 ``tx_clk`` cycles. Each PHY reset (``a_rx_rst_n_LN``,
``b_rx_rst_n_LN``) is asynchronous and active low and resets that lane's
receive side alone. No sequencing between the resets is needed. The block
synchronizes every reset release itself.

In functional mode ``scan_en`` and ``test_mode`` must be tied to 0. In scan
shift both are 1. The block has 12 scan chains, described in the port and
register interface, section Top ports.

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

Power
=====

VDD and VSS are taken from the block's M8 and M9 straps, which cover the whole
die. The block's static IR-drop budget, given in the specification, section
Power grid and IR drop, is counted from those straps, so the chip's own drop
to them comes on top. The block's power figures rest on estimates for the
SRAM macros and are marked as such.
