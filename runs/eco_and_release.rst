Timing ECO stage and the clean-checkout runs
============================================

Route-9 and route-10 are ``make signoff THREADS=8`` runs, each from a fresh
clone with an empty HOME: route-9 of commit f7d6bfb and route-10 of commit
ee95dcd. They are the first runs in which every result was built by make
from committed files in one go. Both bring the mended ``comp_client``
(*Benches, mutants and coverage*), route repair settings held as level variables,
35 ps of hold margin at the top's global route, and a new stage,
``5_3_eco``, between the repair of the router's markers and fill.

The ECO stage
-------------

``flow/eco.tcl`` reads the routed and repaired database with parasitics
extracted from it in a session of their own (``flow/extract.tcl``). It
patches only when setup misses, when hold falls below the level's ECO margin
(``eco_hold_margin``, 6 ps in the slice and 15 ps at the top), or when a pin
breaks its slew or capacitance limit. Unchanged cells are locked while the
new and resized ones are legalized, and only nets whose pins changed or
moved lose their wires before the incremental global route and the detailed
route. Otherwise the database goes on unchanged.

The first version extracted in the same session. Extraction drops the
router's patches, so the detailed router took most nets for broken and
crashed::

    Error: checkConnectivity break, net _0000_        (1,316 such lines)
    Command terminated by signal 11

With extraction moved to its own session, the stage was tried on the route-8
top, whose hold at FF was 9.8 ps::

    eco: setup 109.4 ps, hold 9.8 ps before, hold target 15.0 ps
    [INFO RSZ-0032] Inserted 8 hold buffers.
    eco: 8 new cells, 15 nets rerouted
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 0.
    eco: setup 81.9 ps, hold 12.8 ps after

The setup figure fell because the detailed router, though given only 15
nets, reworked the routes around them. Hold rose by 3 ps, not to the target,
since the resizer estimates the new wires. That top was not carried on, and
the stage was not needed there in route-9 or route-10.

Slew at the slice in route-9
----------------------------

Route-9's slice failed the electrical check of its sign-off run::

    FAIL  electrical   7 of 13 items passed, 54 s
        fail slew/func/FF: 45 pins over; worst _20026_/C 0.363 ns (at most 0.32)

Every pin over the limit hangs on ``net1011``, one buffer driving 86 loads
over 33 x 15 um. Global route had estimated its slew at 241 ps, within the
20% repair margin, and the resizer, which judges a net at its driver with
its own wire estimate, found one unrelated violation in the ECO session. The
ECO stage now lists the data nets whose loads break a limit with extracted
parasitics and splits their loads into groups of 24 neighbours, each behind
a ``BUFx4_ASAP7_75t_R``. In route-10::

    eco: 45 slew and capacitance violations before
    eco: 86 loads of net1011 in 4 groups
    eco: 4 new cells, 5 nets rerouted
    eco: setup 27.6 ps, hold 7.2 ps after
    eco: 0 slew and capacitance violations after

and the slice's sign-off run passes all 29 checks.

Hold at the slice's receive inputs
----------------------------------

The slice's worst hold at SS in sign-off is 0.6 ps, from ``rx_data[1]`` to
``u_rx_align.line_word[1]``, where route-7 had 8.9 ps. The flow's own report
puts the slice's worst hold at 10.0 ps at SS. The input budget counts from
the register nearest the mean clock arrival. Sign-off, one corner a session,
takes that register at the corner itself (``u_rx_correct.write_data[33]`` at
SS), and the flow, with both corners loaded, takes the one nearest the mean
at both (``u_rx_decode.test_value[7]``), as a session of each kind on the
route-10 slice showed. The capturing register sits on a leaf 56 ps after
sign-off's reference. The path meets
its budget, and flat timing of route-10, where the top's budget and side
strip come in front of it, reads 24.6 ps at FF on the same bus.

Slice clock skew after routing
------------------------------

The slice's clock trees meet the 30 ps bound where they are built and miss it
once routed. ``make check-clock-skew`` on route-10 reads, at SS:

.. list-table::
   :header-rows: 1

   * - Database
     - ``rx_clk`` skew
     - ``tx_clk`` skew
   * - clock tree stage, placement parasitics
     - 23.7 ps
     - 18.3 ps
   * - routed, extracted
     - 44.2 ps
     - 35.4 ps

Routed, the latest ``rx_clk`` leaves are those at the slice's west end (x
below 9 um, 284 to 286 ps), and the earliest are the gated leaves of the
correction log's record registers near x = 74 um (241 to 242 ps). The
builder's wire estimate is short for the far leaves, so the spread comes from
routing, not from the tree's structure.

A scratch session, outside the flow, tried a fifth remedy on the route-10
slice: after routing, every leaf whose earliest sink arrived more than 22 ps
before the latest of its clock got a delay buffer in front of its sinks, and
only the changed nets were rerouted. It delayed 193 leaves and rerouted 386
nets, with no router marker left. Extracted, at SS: ``rx_clk`` 27.3 ps and
``tx_clk`` 30.7 ps of skew, at FF 25.5 and 24.0 ps. It also raised the flops'
mean by about 8 ps, which pushed the banks' write clock lead to 60.5 and
56.4 ps against 55, and the session read the slice's setup at SS as
+6.3 ps, where the flow had read +27.6 ps before the change. A stage built on it would need a second pass on ``tx_clk``, the same
delay on the register file branches, and a timing repair after it. It is not
in the flow, and the row stays in the pending list.

Not done
--------

The ECO stage judges hold with both corners in one session, so it does not
see the receive input paths as sign-off does. The slice's clock skew is
unchanged in the flow, and its own check still fails (``signoff/pending``).
