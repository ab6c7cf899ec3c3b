Trial placement and the log depth
=================================

The first full-size synthesis and placement of the slice set the correction
log depth and the slice outline. Both runs used the flow as committed, on 4
threads, with scan flip-flops swapped in and both chains stitched.

With ``LOG_DEPTH`` at 16 the slice synthesized to about 19,150 cells and placed
at 18,295, with the core sized at 54% utilization. The correction log grows by
about 100 cells an entry (the log unit alone synthesized to 892, 1,723, 2,537
and 3,330 generic cells at depths of 8, 16, 24 and 32). Even the largest depth
leaves the slice below the planned 24,000 cells, so ``LOG_DEPTH`` was set to
32, the largest the specification allows.

The run at 32 (sources of commit e678834) gave these figures::

    1_synth.stat   20746 3.08E+03 cells
    3_place.rpt    setup WNS 43.5 ps
                   setup TNS 0.0 ps
                   cells 19888 (taps and macros not counted)
                   SLVT 0.0%, LVT 40.5%, RVT 59.5%
                   utilization 52.9% (3344.0 um2 of cells, taps and macros in 6317.8 um2 of core)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``LOG_DEPTH`` 16
     - ``LOG_DEPTH`` 32
   * - placed cells
     - 18,295
     - 19,888
   * - placed WNS at SS
     - +39.8 ps
     - +43.5 ps
   * - utilization
     - 53.3%
     - 52.9%
   * - slice outline
     - not kept
     - 194.99 x 32.94 um
   * - die
     - not kept
     - 204.99 x 307.52 um

The slice outline follows from the synthesized area at 54% and the die
equation of the specification (section Die and slice sizes). At 32.94 um the
slice is taller than the 31 um that the 64x64 register file needs, so the
floorplan stands. The placed count is 17% below the plan's 24,000. The clock
tree and the hold buffers at the register file inputs will add to it, and the
routed count is recorded when it exists.

The top placed at 6,293 cells, 648 of them the buffers in the side strips,
against an estimate of 13,000. The north band is therefore larger than the top
logic needs, and the utilization over the die is 83.3% with the eight slices
counted.

Synthesis maps to RVT and LVT only. With SLVT allowed the netlist was 43%
SLVT, over the 28% limit, and the placed slack without it is positive.

Not run: clock tree, routing, hold, IR drop and flat timing.
