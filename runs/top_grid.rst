Top power grid
==============

The first sign-off of the top (run route-3) failed ``ir`` and ``drc`` in the
power grid::

    OPEN  ir   drop/VDD: 6.8367 % (at most 1.7), 47.9 mV at clkbuf_3_1_0_tx_clk_regs (88.182, 112.32)
               drop/VSS: 21.341 % (at most 1.7), 149 mV at delaybuf_1_ (103.518, 187.65)
    FAIL  drc  rule/V6.S.1-2-3  26612 of 'Min. spacing between V6 : 45nm'
               rule/M6.W.2      430 of 'Max. vertical width of M6 : 640nm'
               rule/M6.W.3      42 of 'M6 vertical width may not be an even integer multiple ...'

Cause
-----

Binned by 10 um rows, the drop map from the check's voltage files was flat
(2 to 20 mV) everywhere except in two pair channels, where VSS reached 149 mV
and VDD 47 mV. Each channel's rails reached the mesh only through the one M6
pair along the channel and the M5 straps, because a 6 um channel holds at
most one net's M8 strap, and the M5 to M8 stacks of the other net landed
only in the side strips. The DRC markers came from those stacks: with 1.6 um
M8 straps, each stack left a 0.12 x 1.6 um landing on M6 and a default V6
array 34 nm apart.

Fixes
-----

Route-4 replaced the stacks. Each layer above M5 is joined only to its
neighbour. M7 straps (0.544 um, 10.8 um pitch) run over the whole die and
join the channel pairs to the mesh, the slices take their supply from three
M6 pairs each, and the M6 to M7 arrays are spaced at 78 nm. The IR sources
were also changed from one point a bump to the points under a 16 um pad on
every M9 strap of its net. DRC then passed and VDD fell to 0.86%, but VSS
still read 11.9% on one channel row::

    OPEN  ir   drop/VSS: 11.867 % (at most 1.7), 83.1 mV at clkbuf_3_6_0_tx_clk_regs (133.164, 187.65)

Only two rows of the die had a rail with no via from the M5 straps (two at the
strips against 47 for every other rail): the row under slice 2 and the row
over slice 5. Their outer rail lies on the edge of the 1 um halo, where the
M5 straps stop. Route-5 put a hard placement blockage on those rows, but the
row under slice 2 still held 47 cells and read 12.8%, because the global
placement stage destroys every blockage with a density limit under 100%, and
a hard one has a limit of 0. Keeping hard blockages there instead left the
slice's taps inside its own band blockage, which detailed placement refused.
Route-6 and later cut the rows around the slices one row deeper than the grid's halo,
so that no row's outer rail lies where the M5 straps end. The floorplan then
has no rail with fewer than 47 vias between the strips.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
     - route-5
     - route-8
   * - VDD drop
     - 6.84%
     - 0.86%
     - 0.86%
     - 0.72%
   * - VSS drop
     - 21.3%
     - 11.9%
     - 12.8%
     - 1.22%
   * - DRC markers in judged rules
     - 27,084
     - 0
     - 0
     - 0
   * - rails between the strips with fewer than 47 vias
     - not counted
     - 2
     - 2
     - 0

Route-8's worst points lie in the slices' rows of M6 feed points (5.01 mV on
VDD at ``u_slice_2``, 8.56 mV on VSS at ``u_slice_7``), no longer in a channel.
The IR figures rest on the register files' estimated power and are estimates.
DRC ran on 131 of the die's 651 windows, as the check's note says.
