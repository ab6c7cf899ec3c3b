Release 1.6, runs route-31 to route-34
======================================

Release 1.6 keeps release 1.5's slice (revision 4, ``ID`` 0x534C0004) and
changes the top's compensation arbiters, so the top is laid out again. It
mends one fault of release 1.5: a joined pair ended at any OS request whose
sampled errors differed by more than J = 2 x band + 6 words, the join limit
itself. A sample lies up to 3 words off its lane's level, so lanes that
joined near J parted through the ripple alone, with nothing written, and
then inserted and deleted apart without any event. In the top bench's new
part of ``pair_skew`` on release 1.5 (commit c1bfab3) every pair parted two
to four ordered sets after joining::

    ERROR 6426000 pair 0: joined from ordered set 12, ordered set 14 (received
    codeword 192) adjusted by 2 on lane 0 and by -2 on lane 1

The first mend (commit 16ba9e5) compared a pair's sampled errors only at its
first decision after a target or band write. The review of that form
(design review, table *Review of the release 1.6 arbiter rules*) showed
that a join, or that check, at 2b + 6 on samples lets the levels lie
2b + 9 apart, beyond the specification's margin (V1), and that a write that
changed no target difference still parted pairs through the ripple (V2).
The rules took their present form at commits 6235b8a and 315cfcf: joins
take J = 2b + 3 on the samples, each arbiter keeps a copy of both slices'
``EB_TARGET`` from its register hop and stores the lanes' level difference
at the join, and a joined pair ends only where a target write, or a smaller
band, takes that difference less the targets' difference past J. No sample
is compared after the join.

Runs
----

- Route-31: commit 16ba9e5, the top alone in a working build that held a
  copy of route-30's databases, ``make top-views THREADS=8`` (13 min 46 s).
  Its sign-off failed ``electrical``::

      fail slew/func/SS: 6 pins over; worst _08415_/B 0.344 ns (at most 0.32), _08445_/A 0.3437 ns (at most 0.32)

  The check of a band change read ``comp_band`` in each arbiter beside its
  band register, so the net from ``u_status`` gained a second load in each
  of the four pair channels. The timing ECO split ``comp_band[2]`` and left
  6 of its 9 slew violations (``eco: 6 slew and capacitance violations
  after``). The next form watches no band change, and ``comp_band`` again
  ends at the band registers alone.
- Route-32: commit 6235b8a, the same way (14 min 22 s). ``electrical``
  passed, but setup at SS fell to +21.6 ps (route-30: +52.6), from
  ``u_comp_arb_0.in_valid_1`` through the join decision into the select of
  ``u_comp_arb_0.level_difference[1]``. Commit 315cfcf loads the level
  difference in every cycle in which the pair is apart, enabled by the
  paired flag alone, and keeps a pair that ends at a request from joining
  again in that cycle.
- Route-33: commit 315cfcf, ``make top-gds THREADS=4`` in the same build.
  The timing ECO began at +20.3 ps (route-32: -0.1) and ended at +22.3 ps.
  Its routed DEF equals route-34's byte for byte.
- Route-34, the release run (section Route-34, the release run): a clean
  clone of commit 3af7466 with an empty build folder and HOME, ``make
  signoff THREADS=8``. The slice's routed DEF equals route-30's byte for
  byte.

Function
--------

The mend has three parts of the top testbench's ``pair_skew`` run, each
with its own pass line, written from the specification. All four pairs run
at register reset values (window 8, band 1, target 32) with their
recovered clocks 60 ppm slow and in phase, ``tx_clk`` 62 ppm fast, no line
errors, and the lanes brought up by a broadcast restart. Each second lane
runs 6 words behind its first, enters RUN a codeword later and about 20
words fuller, so each pair adjusts 9 to 13 ordered sets apart before it
joins. The bench takes a pair as joined at its first ordered set that both
lanes adjust alike by fewer than 4 symbols.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Part
     - Release 1.5 (c1bfab3)
     - First mend (16ba9e5)
     - Release 1.6
   * - joined pairs with nothing written, 8,000 cycles
     - fails on all four pairs, as above
     - passes
     - passes
   * - joined pairs written their own targets (a broadcast of 32, then 32
       to slice 2p)
     - not run
     - fails: ``pair 0: joined from ordered set 11, ordered set 91
       (received codeword 433) adjusted by 2 on lane 0 and by -2 on lane
       1``
     - passes
   * - joined pairs given target 41 one slice at a time
     - not run
     - passes
     - passes: each pair adjusts its first set after the first write apart,
       joins again at its third or fourth set after the second and stays
       alike, every lane within 12 words of its target

The last part fails, as it must, on a copy of the arbiter whose
``pair_apart`` is held at 0 (``still joined at its first ordered set`` on
all four pairs). The earlier bench expected joins at 2 x band + 6: the
``reset`` run now sends 48 codewords so that its pairs show the join,
``meet_same_cycle`` joins pair 2 with errors 2 words apart at band 0, and
``meet_window`` writes its targets by broadcast. The target write part of
``rx_reset`` now compares each pair from its join up to the write.

.. list-table:: Function checks of route-34
   :header-rows: 1

   * - Level
     - Bench
     - Coverage, lines and branches
     - Mutants, all and control
   * - slice
     - 16 of 16
     - 96.1%, 93.6%
     - 27 of 30, 19 of 20
   * - top
     - 23 of 23
     - 98.2%, 98.5%
     - 28 of 30, 19 of 20

The top's draw changed with its RTL. Its survivors are 4
(``u_comp_arb_3.window[0]`` stuck at 0 in the poison offer's compare, as in
release 1.5), 1 (``u_slice_0.u_tx_realign``'s ``deleted_next`` bit 2 stuck
at 0) and 100 (``realign_error`` never set, as in release 1.5). Mutant 1
needs a decision of more than 4 symbols, which no arbiter sends; mutant 4
needs a second request of one lane inside its own join window. Neither was
proven unreachable by a tool. Nine branches of the arbiter are not reached
by the bench, the same nine as in release 1.5. The top's runs take 49 s
in all, above the 40 s under which ``signoff`` notes no slowdown.

Timing and layout
-----------------

From ``signoff``'s figures of route-34 (``func`` mode) and the flow's
reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (route-30)
     - Release 1.6 (route-34)
   * - top setup at SS, FF
     - +52.6 ps, +283.2 ps
     - +22.3 ps, +245.8 ps
   * - top hold at SS, FF
     - +52.7 ps, +8.6 ps
     - +43.3 ps, +9.4 ps
   * - top power at TT with the slices (estimate)
     - 111.7 mW
     - 112.0 mW
   * - top static IR drop, VDD and VSS (estimate)
     - 0.97%, 1.25%
     - 0.89%, 1.25%
   * - top cells, synthesized and placed
     - 5,759 and 7,934
     - 7,438 and 9,609
   * - top cell area
     - 982 um2
     - 1,228 um2
   * - top hold buffers
     - 830
     - 807

The slice's figures are route-30's, since its sources and its routed DEF
are unchanged. The top's worst setup at SS is now arbiter control, from
``u_comp_arb_3.window[1]`` to ``u_comp_arb_3.timer[0]`` (+22.3 ps), whose
launching flop gets ``tx_clk`` 68 ps after the capturing one (393.9 and
326.1 ps in the flow's report). Its worst hold at FF runs from
``u_cfg_decoder.req_wdata[10]`` to ``u_cfg_decoder.cfg_out_data[10]``
(+9.4 ps). Each arbiter synthesizes to 1,535 generic cells where release
1.5's took 1,174, for the target copy, its three-stage delay and the level
difference.

.. list-table:: Cells, from the flow's reports, ``make spare-cost``, the routed DEFs' ``holdN`` cells and ``make check-scan``
   :header-rows: 1

   * - Item
     - Top, release 1.5
     - Top, release 1.6
   * - Placed cells (taps, fill, macros aside)
     - 7,934
     - 9,609
   * - Spares, tie cells included
     - 110 (1.39% of cells, 1.51% of area, 0.30% of leakage at TT)
     - 110 (1.14% of cells, 1.21% of area, 0.25% of leakage at TT)
   * - Scan chains
     - transmit 3,908, 4,013, 3,897, 3,799
     - transmit 3,891, 4,066, 3,984, 3,852

The arbiters' logic now spreads along the width of its pair channel, as
the top's picture shows, and their spare clusters stand up to 100 um
further west (integration notes, section Spare cells).

Flat timing
-----------

``make check-flat`` (both netlists, each slice with its SPEF) in route-34,
worst slack over the eight slices, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Release 1.5, setup and hold
     - Release 1.6, setup and hold
   * - func SS
     - +40, +35
     - +22, +35
   * - func FF
     - +271, +6
     - +260, +8
   * - shift SS
     - +198, +35
     - +157, +35
   * - shift FF
     - +533, +6
     - +506, +8

The worst setup at SS is the top's arbiter path above. The slice port
budget table was written again from this run.

Route-34, the release run
-------------------------

A clean clone of commit 3af7466 beside the locked limits, with an empty
build folder and HOME: ``make signoff THREADS=8`` ran from 20:28 to 22:02
(``real 94m29.357s``) and ended ``8 passed, 1 failed``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - ``rtmr_slice`` to GDS and views
     - passed, DEF equal to route-30's
   * - ``rtmr_slice`` sign-off
     - SIGNOFF PASS, 29 checks
   * - ``rtmr_top`` to GDS
     - passed
   * - ``rtmr_top`` sign-off
     - SIGNOFF FAIL, 28 passed: ``record`` on ``synth_cells`` (7,438,
       recorded as 5,759), ``cell_area_um2``, ``setup_slack_ns`` (0.0223
       against 0.0526), ``timed_endpoints`` and ``wire_length_um``;
       ``sdc`` open on its two tool rows
   * - hand-off views
     - passed, four SDC files a level
   * - project checks
     - passed: every chain shifts, no unknown control output after reset,
       flat timing clean, SLVT 0.6% at the top, channels 6.02 um, decisions
       3 cycles from the sample, clock skew as route-30, spare cells and
       their nets' layers
   * - patch script on bad patches
     - passed, each of the three stops with ``ECO FAIL``
   * - probe eco-2
     - passed, ``frozen`` 11 of 11 items with V3 to M5 held
   * - probe views-1
     - passed, largest arc move 0.00 ps, the top's hold at FF +9.4 ps with
       the probe's views

Both levels' sign-off ran again at commit 44fcc87, which adds the
testbench's last two parts and the reference model's change, on route-34's
databases with ``--record``: slice SIGNOFF PASS (28 checks, ``record`` not
applicable while recording), top SIGNOFF OPEN (28 passed, ``sdc`` open on
its tool rows). A first top run with ``--record`` ran beside the slice's,
read the slice's sign-off folder while that run had emptied it, and failed
``levels`` (``no run of its own has judged this GDS``) with 3.7 mW of power,
the top's alone. It was run again once the slice's had ended, and that
run's figures stand in ``signoff.csv``. ``make check-faults THREADS=4`` at
44fcc87 in the same clone (5 min 28 s): each of the nine checks failed on
its bad input, as it must. ``.ci/run`` on a fresh clone of commit bd2d6ce
with an empty HOME: 8 of 8 steps in 10 min 28 s.

Not run: ``make model`` (its models leave out the error conditions that the
change concerns), and the issue's second case of spread ``tx_clk`` with
targets 41 and band 3, which the bench does not hold.
