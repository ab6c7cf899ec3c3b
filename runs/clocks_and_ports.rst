Clock edges, port buffers and slew
==================================

The first sign-off (run route-3) failed ``electrical`` at both levels and
``clocks`` at the top::

    FAIL  electrical  port_buffers: 15 ports meet logic with no buffer or pad between:
                      comp_dec_adj[0], comp_dec_adj[1], ...                       (slice)
    FAIL  electrical  port_buffers: 11 ports meet logic with no buffer or pad between:
                      scan_in[4], scan_in[5], scan_out[10], ...                   (top)
    FAIL  clocks      slew/func/TT: 71.701 ps (at most 60),
                      u_status.unpaired_in[2]$_SDFF_PN0_/CLK; 2 of 901 pins over   (top)

Port buffers
------------

The slice's floorplan put no buffer at its ports, and 15 inputs met an AND
gate or a scan flop directly. Every switching slice port now gets a buffer in
the floorplan, as the top's ports already did. The top's scan ports had their
buffers too, but the chains were stitched to the port nets after the
floorplan, past the buffers. Stitching now starts behind an input's port
buffer and ends in front of an output's. In route-5 repair took the buffer off
``scan_out[8]`` to gain setup, so the top's port buffers are now kept from
repair.

Clock edges
-----------

Each slow edge had the same form: a sink far from the buffer that drove it.
At the top in route-3, two flops hung on an inner net of the tree beside 12
leaf buffers, a net that spanned 60 x 73 um. In the slice in route-4, one flop
of a seven-flop leaf stood 47 um from its buffer, across the correction
buffer, and read 65.1 ps at TT. Route-5 tried leaves of at most 25 um in the
slice. The builder then formed fewer, larger leaves, one of them 85 um long,
and 22 clock pins read up to 123 ps. Route-6 keeps the builder's own
clustering and moves every sink more than 20 um from its leaf buffer to a copy
of that buffer placed among the sinks and driven from the same net, so that
the sinks stay at the leaf's level. Route-6 still read 69.5 ps on five
gated-clock flops 17 um east of their leaf buffer, across an elastic buffer
bank, so route-7 also moves the sinks that a macro separates from their
buffer (146 sinks to 33 copies in the slice). Top flops on inner nets get a
leaf buffer of their own.

The top's transmit tree was built for M7 wires but routed mostly on M4 and M2
(834 and 525 um of its 2,638 um), and in route-4 one leaf of two flops came
61 ps after the port registers' mean, against 50 ps. The top's clocks are now
routed on M6 and M7 only. One decoder address net of 84 loads also reached
333 ps of slew at FF once routed, against 320 ps, so repair at global route
keeps 20% of margin on slew and capacitance, and at the top aims at 250 ps
of slew, after route-7 read 356 ps at SS on a register hop across a slice.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
     - route-5
     - route-7 slice, route-8 top
   * - slice ports without a buffer
     - 15
     - 0
     - 0
     - 0
   * - top ports without a buffer
     - 11
     - 0
     - 1
     - 0
   * - slice clock slew at TT (worst, pins over 60 ps)
     - pass
     - 65.1 ps, 1
     - 123.0 ps, 22
     - 29.9 ps, pass
   * - top clock slew at TT
     - 71.7 ps, 2
     - pass
     - pass
     - 19.2 ps, pass
   * - top port register skew at SS
     - pass
     - 61.2 ps
     - pass
     - 34.7 ps, pass
   * - top data slew at FF
     - pass
     - 333 ps, 18 pins
     - pass
     - 236 ps at SS, pass
   * - slice rx_clk skew at SS (``make check-clock-skew``)
     - 54.9 ps
     - 60.9 ps
     - 64.8 ps
     - 46.8 ps

The slice's own skew bound of 30 ps, from the specification, section Clock
trees, is still missed after these attempts. The latest flops sit beside the
correction buffer and the banks, whose leaves are routed round the macros; the
design review's finding G1 describes the case.
