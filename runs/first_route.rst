First route of the slice
========================

Run route-1 took the placed slice (sources of commit 6290794, 4 threads)
through the clock tree and global route with timing met at both corners, but
its detailed route did not converge and was stopped.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Cells
   * - placement
     - +43.5 ps
     - not timed
     - 19,888
   * - clock tree
     - +16.5 ps
     - +13.5 ps
     - 21,577
   * - global route, after repair
     - +10.5 ps
     - +15.0 ps
     - 21,870

Hold repair after the tree added 1,038 buffers, in line with the two to five
buffers per register-file input that the review expected (R13), and repair on
the global routes 292 more. The clock gates ended on a short tree of their own
and the free flip-flops on a deeper one, so the skew is 187 ps on the receive
clock and 157 ps on the transmit clock.

Global route had no overflow. Layer usage was M2 53%, M3 27%, M4 21% and M5
2%. Three trial routes set the adjustments: with none, M2 carried 47% and M5
almost nothing; with 0.3 on M2 the band of receive pins north of the
correction buffer overflowed, because the pins take every M4 track there;
with 0.45 on M2 the router did not finish in 15 minutes. The run used 0.2 on
M2 and 0.1 on M3.

The detailed router's markers fell as follows over its passes::

    9011 -> 1948 -> 1647 -> 306 -> 112 -> 54 -> 36 -> 25

The first passes took 12 to 14 minutes each and the later ones 10 to 28
minutes on a single thread, on the last M2 to M4 shorts and spacing markers.
The run was stopped after nine passes. The markers were not located.

The cause is the horizontal demand of a slice that is six times as wide as it
is tall, carried by M2 and M4 alone while the vertical M5 stays almost empty,
and most tightly in the receive pin band. The next run should spread the
receive pins over a taller band or move part of them to M5, so that M2 can
take a larger adjustment, and look at the marker places before routing again.

A trial of the top's clock tree on views of the slice's clock-tree database
showed a second fault: hold at the slices' ``rx_data`` pins missed by up to
101 ps, and repair stopped at its buffer limit. The top SDC counts the PHY
input budget from ``at_mean_arrival`` of each receive clock, which finds no
register at the top because the registers are inside the slices, so the
minimum delay counts from the port and the slice's clock insertion shows as a
hold miss. The top constraints must count from the slice registers, through
the slice views' clock latency.

Not run: fill, GDS, the slice views from the routed slice, the top's route,
and every layout, timing and deck check of the sign-off command.
