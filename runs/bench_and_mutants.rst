Benches, mutants and coverage
=============================

Both testbenches run in the sign-off command's bench check. The slice bench
has ten runs and the top bench eleven, and every run passes on the RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - ``rtmr_slice``
     - ``rtmr_top``
   * - bench
     - 14 of 14 items, 21 s
     - 22 of 22 items, 36 s
   * - throughput
     - 40 Gb/s
     - 320 Gb/s
   * - latency, fill excluded
     - 48.9 cycles
     - 46.7 cycles
   * - coverage
     - 96.1% lines, 93.3% branches
     - pass (3 of 3 items)
   * - mutants
     - pass (2 of 2 items), 3 survivors
     - see below

Findings of the slice bench
---------------------------

The first runs of the slice bench against the integrated slice failed on
three points, and the design or the specification changed as follows.

- A good codeword with OS_FIRST between 145 and 254 was given an OS mark, and
  its request could move an adjustment onto the next run. ``rx_correct`` now
  marks a head only at OS_FIRST 144 or below.
- ``stat_lane_up`` followed ``comp_active`` one cycle late, because it is
  registered. The interface now states the lag.
- A conditional mark on a run tail of three SKP and SKP_END let the word-wide
  shifter insert after SKP_END. Such short tails now get no mark, because a
  new run always holds at least nine bytes. The model and the plan say so.

The first mutant run stopped before drawing any mutant::

    error run: with no mutant on, run test=workload of rtmr_slice_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL lane restarted during the workload

Substituting the Yosys reading of one module at a time into the bench showed
that only ``comp_client`` differed. Its queue fields were packed vectors read
through nested indexed part-selects, which Yosys and Verilator read
differently. The fields became arrays indexed by slot and tag, and both
readings then passed.

Mutant survivors
----------------

Six mutants survived the first full run at the slice. Three got new tests:
the receive reset's release timing at ``STATUS.rx_in_reset``, fixed-place
inserts of one and two bytes, and restarts at all 32 codeword phases. Three
remain, and each changes no output under traffic the specification allows.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``tx_encode`` ``byte_base`` reset lost
     - the codeword boundary clears it one cycle before the first payload
       word can use it
   * - even bank ``ren_in`` held at 1
     - the bank is also read during FLUSH and CLEAR, at address 0, and the
       data is unused until RUN
   * - ``comp_client`` response bind forced for slot 3
     - it only matters for a response that finds no entry waiting, which the
       protocol never sends in RUN

Not run here: gate-level simulation, which needs the final netlists.
