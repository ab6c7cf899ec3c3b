Receive end of the slice
========================

The first detailed route of the slice (run route-1) stopped at 25 markers in
the 4 um band north of the correction buffer, where the floorplan had put all
42 receive pins on consecutive M4 tracks beside a macro that stood flush
against the receive edge. The floorplan was redesigned, and each step was
judged at placement or global route on 4 to 8 threads.

Redesign
--------

The receive pins now spread over the whole receive edge, 16 M4 tracks
(0.768 um) apart with ``rx_clk`` at the middle, and the correction buffer
stands east of the alignment and syndrome units. The buffer's place comes from
the synthesized area of those units at 54% over the core height::

    front end 395.1 um2, 22.58 um wide, correction buffer at x = 23.598 um
    receive pins every 0.768 um, 16 M4 tracks

A second placement put the decoder west of the buffer as well. It gave more
nets past the buffer and less slack, so the buffer stands after the checker.

.. list-table::
   :header-rows: 1

   * - Run (sources a1d07b0, slice 194.99 x 32.94 um)
     - Buffer at
     - Nets past the buffer
     - Placed WNS
   * - fe-22, alignment and checker west
     - 23.6 um
     - 98
     - +37.0 ps
   * - fe-52, decoder west too
     - 52.6 um
     - 133
     - +13.7 ps

The first global route of fe-22 (run grt-195) had no overflow, with M2 at 56%
and M4 at 22%.

Narrower slice
--------------

The north band was then cut from 12 to 8 um, sized from the measured top,
which narrowed the slice from 194.99 to 192.35 um (run grt-192). Global route
overflowed::

    M2              132696         71051           53.54%             2 /  0 / 52
    M4              209290         49129           23.47%             3 /  0 / 391
    Total           765083        199749           26.11%             6 /  3 / 476

Every overflowing cell of the congestion report lay between x = 20 and 40 um,
over and beside the correction buffer. The placed slice had 118 nets past the
buffer, not the 98 of fe-22: the placer had put cells and its own buffers in
the band between the macro and the outer edge, whose pins took the M2 tracks
that the passing nets needed. A placement blockage now keeps that band free
of cells, and the next global route (run grt-192b) had no overflow.

The clock tree then changed (see the specification, section Clock trees), and
one M4 track overflowed at x = 113.4 um, y = 2.85 um, where the pair-edge pins
meet the odd bank's corner. M2's adjustment went from 0.3 to 0.25, and run
route-2 routed globally without overflow::

    M2              143430         78421           54.68%             0 /  0 /  0
    M3              229690         71737           31.23%             0 /  0 /  0
    M4              209290         42828           20.46%             0 /  0 /  0
    M5              193407          7059            3.65%             0 /  0 /  0

    setup WNS 13.0 ps, TNS 0.0 ps (slow)
    hold WNS 14.5 ps, TNS 0.0 ps (fast)
    cells 21633, 3069.3 um2 (taps, fill and macros not counted)

The congestion map of route-2 (``rtmr_slice_congestion.png``) shows the band
past the buffer full but not over, and the hottest area under the odd bank,
where the realign logic and the pair-edge pins meet.

A short trial detailed route of two passes on grt-195 gave 9,128 markers
after the first pass, close to the 9,011 of route-1, and was stopped when the
slice narrowed. The markers were not located.
