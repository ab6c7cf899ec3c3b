========================
garua-rtmr Design Review
========================

The plan was reviewed against the requirements before any design work. Each
finding was shown with a concrete failing case, and the plan was changed as
the tables state. The tests and runs named are those of the specification,
section Test plan.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane 0 locks at codeword 10 and lane 1 at codeword 14, with ordered
       sets in codewords 12, 16 and 20. Lane 0 tags codeword 16 as 1 and lane
       1 as 0, so every later adjustment lands one ordered set apart. One
       uncorrectable codeword that hides an ordered set on one lane does the
       same.
     - serious
     - The arbiter pairs requests inside a lane-skew window and issues its own
       tag. A poisoned codeword also makes a request and is adjusted at a
       fixed place. An unpaired request is counted and the lanes go solo
       until both present an ordered set inside one window.
     - pair protocol model check, runs pair_skew and poison
   * - R2
     - Arriving sets of 4 SKP symbols with a floor of 4 leave nothing to
       delete. At a mean difference of 2,700 ppm the 32 words above target
       fill in about 12 us.
     - serious
     - Arriving sets carry 8 to 16 SKP, sent sets 4 to 20, and one set gains
       or loses up to 4, which covers the 3.3 bytes needed at 5,200 ppm.
     - run skp_range
   * - R3
     - Ordered sets in consecutive codewords, 62 bytes apart, land in one
       output codeword whenever the realignment offset is 31 to 100 bytes,
       and one descriptor cannot describe both.
     - serious
     - Runs start at least 290 payload bytes apart, and a run that crosses a
       boundary is described in each codeword by its own part.
     - run offsets
   * - R4
     - At byte offset 1 a cycle that sends 5 bytes and deletes 4 moves the
       read pointer from word 5 to 7, two Gray bits at once, and the receive
       side can sample word 4.
     - minor
     - The read side crosses back a released word pointer that steps at most
       one word a cycle.
     - run offsets, crossings check
   * - R5
     - With the write pointer at 100 and the read pointer at 68, a PHY reset
       clears the Gray pointer in one edge and the transmit side can decode
       27, an occupancy of 87. With the recovered clock stopped no receive
       flip-flop changes at all.
     - serious
     - The receive reset is synchronized to ``tx_clk`` with asynchronous
       assertion and stops the transmit side's use of the pointer and marks.
       Only the restart handshake clears the pointers.
     - run rx_reset, crossings check
   * - R6
     - With slice 2's receive side in reset, a write of a receive-side control
       waits for an acknowledge that never comes and blocks the register path
       for every slice. Without the wait, the reset clears the receive copy
       while a read returns the written value.
     - serious
     - Receive-side controls live in transmit-domain registers and reach the
       receive side as levels. Every access completes on the transmit clock,
       and status reads during the reset return defined values with
       ``STATUS.rx_in_reset`` set.
     - run rx_reset
   * - R7
     - After loss of framing the buffer drains, and on re-lock the transmit
       side reads about 3 words behind the writer, so a mark is seen too late
       for a decision in cycle 3.
     - serious
     - Loss of framing, overflow and underflow start the same restart as a
       reset, and the lane rejoins its pair as in R1.
     - run framing
   * - R8
     - With ``LOG_DEPTH`` = 24 a Gray log pointer wraps from 23 to 0 with
       three bits changing.
     - minor
     - The log is kept on the transmit clock and each record crosses through
       a handshake, at most one per codeword, so any depth in range works.
     - crossings check, runs workload and registers
   * - R9
     - With the stated channels the slices need 366 um of height against the
       die's 330 um, or are cut to 30 um, below the 31 um that the 64x64
       macro needs.
     - serious
     - The channel budget is stated (12 um north band, 6 um pair channels,
       2 um between pairs, 5 um side strips), giving slices near
       207 x 35 um and a die near 218 x 327 um.
     - floorplan check on the trial placement
   * - R10
     - Beside a 28 um macro in a 31 to 33 um slice only 3 to 5 um of M2 and
       M4 remain for about 120 east-going receive nets.
     - serious
     - The correction buffer stands flush against the receive edge with its
       pins facing east, and the receive pins sit in the free band beside it.
     - trial placement and early global route, congestion map
   * - R11
     - The slice's analysis feeds its whole M5 pins and the top's stops at the
       via stacks, so the drop along the M5 straps is counted nowhere. One
       strap over the 64x64 fed only at its ends drops about 48 mV.
     - serious
     - The slice's analysis is fed where the top's M6 straps land on its M5
       straps.
     - IR drop at the slice with those feed points, and at the top
   * - R12
     - The kit's SRAM Liberty gives 1.345 pJ on every clock edge and 129 uW
       of leakage, about 5.5 mW per macro at 1 GHz, which the estimates
       would be added to.
     - serious
     - The flow and sign-off read run-time Liberty copies with that power
       removed, and only the estimates are added.
     - slice power, which must show 5.5 mW of macro power
   * - R13
     - Each SRAM input needs two to five hold buffers at the fast corner,
       340 to 850 cells per slice, which a synthesis count leaves out.
     - minor
     - ``LOG_DEPTH`` is set against the placed count, with the growth seen in
       trial placement.
     - cell count in the trial placement's run record

A later review of the plan gave four more cases.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An uncorrectable codeword without an ordered set on one lane made a
       request that left the pair unpaired and could shift one lane by the
       adjustment.
     - serious
     - Only a verified ordered set starts a decision. A poisoned codeword
       only offers its fixed place near its end, and the offer expires
       silently.
     - run poison: an uncorrectable codeword without an ordered set on one
       lane, checking both lanes' byte counts and that the pair stays
   * - S2
     - The receive reset was asserted asynchronously into running transmit
       logic through the synchronizer.
     - serious
     - Two more transmit flip-flops follow the reset synchronizer before any
       use, and only the restart handshake clears the write pointer and the
       marks.
     - run rx_reset at several phases against ``tx_clk``, crossings check
   * - S3
     - Waiting for the second lane's request would break the 5-cycle
       decision bound.
     - serious
     - The decision for both lanes is made at the first verified ordered-set
       request and sent to both. The window only matches it to the later
       lane.
     - run pair_skew with lanes skewed inside the window, compensation
       latency check
   * - S4
     - An ordered set running from a good codeword into a poisoned one was
       adjusted by fewer symbols on that lane.
     - serious
     - The remainder is applied at the poisoned codeword's fixed place, and
       both parts count as one adjustment.
     - run poison: a run from payload byte 144 with the next codeword
       uncorrectable on one lane, for insert and delete

The pair protocol model check found four more cases in the protocol as first
specified. The changes P1 to P3 are those given in the model check.

.. list-table:: Model check
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A run head late in codeword N was marked on its own word, and the poison
       mark of codeword N+1 on the same lane followed one word later. The lane
       then requested again inside the window of its own first request, for
       which the arbiter had no rule.
     - serious
     - P1: the OS mark goes on the first payload word of the codeword that
       holds the run head, so a lane's requests are at least 29 words apart.
     - pair protocol model check, top testbench run poison (case C1)
   * - C2
     - After a poisoned codeword without an ordered set on lane 1, a fresh run
       at byte 0 of the next codeword was marked on lane 0 only. Lane 0's
       window ran out, the pair broke and the lanes adjusted the set
       differently.
     - serious
     - P2: a part at byte 0 after a poisoned codeword gets a conditional mark
       and is requested only if the poisoned codeword's response was
       apply = 0.
     - pair protocol model check, top testbench run poison (case C2)
   * - C3
     - With the head late in codeword N on lane 0 and N poisoned on lane 1,
       the poison offer expired before lane 0 requested, and the adjustment
       landed on lane 0 only.
     - serious
     - P1, with the conditional mark of P2 keeping the tail in N+1 from being
       adjusted again.
     - pair protocol model check, top testbench run poison (case C3)
   * - C4
     - A response to a poison request made in the cycle before a restart
       reached the slice 4 cycles into the restart. It found an empty queue,
       or bound a request made after the restart.
     - serious
     - P3: the slice ignores responses and decisions outside RUN, and FLUSH
       lasts at least 5 transmit cycles.
     - pair protocol model check, top testbench run poison (case C4)

The slice floorplan was revised when the first detailed route did not converge
in the receive pin band beside the correction buffer. The revised sections of
the specification (Die and slice sizes, Top level, Inside a slice, Pin sides)
were reviewed again against the requirements alone.

.. list-table:: Review of the revised slice floorplan
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The outline is sized from the synthesized cells, 3,341 um2 with the
       macros. At 60 row pairs 54% of the core is 3,365 um2, so the hold
       buffers, the clock tree and repair (about 15% in the top's own sizing)
       raise the routed utilization to about 60%.
     - serious
     - None in the outline. The specification's outline goals fix the slice
       at the area that 54% gives for the synthesized netlist at
       ``LOG_DEPTH`` 32, and the placed utilization is held to 54% by the
       floorplan check. The routed utilization is recorded in the run records.
     - ``make flow-check``, runs table
   * - F2
     - With the slice height fixed at 60 row pairs, a band of 8 um in place
       of 12 um only narrows the die and the slice, and cuts the cell area in
       hand from 71 um2 to 24 um2.
     - minor
     - None. The band is sized from the measured top, which needs 2.5 um of
       rows, and the 1,600 um2 of die that it frees is the gain. The slice
       still routes without overflow.
     - run route-2
   * - F3
     - The synthesized column of the outline table did not solve its own
       equation: h = 32.8 um and H = 302.6 um do not give H = 8h + 40.
     - minor
     - The column now holds the solution, h = 32.54 um, w = 190.17 um,
       H = 300.32 um.
     - none needed
   * - F4
     - The band, channels and gaps are not whole rows or M4 pitches, so the
       mirrored slices' pins do not fall on the top's tracks: the slice
       bottoms lie 0.08 to 0.92 of an M4 pitch off the grid.
     - minor
     - The top's floorplan moves each slice origin by less than one track, by
       orientation, so that its M4 and M5 pins lie on the top's tracks.
     - top floorplan, run route-2
   * - F5
     - The nets that pass the buffer are more than its write port and the
       checker's results. The clock, reset and scan nets, the lock controls
       and the placer's buffers also pass, and the band is the only way.
     - minor
     - The count was taken again on the placed slice: 118 nets. The band
       between the buffer and the outer edge is kept free of cells, so its M2
       tracks serve only these nets. Without that the global route overflowed
       by 476, and with it by none.
     - run route-2 global route
   * - F6
     - The slice's IR analysis is fed in the context of ``u_slice_0``. The
       slices sit at eight different phases of the top's 10.8 um M8 pitch,
       and the longest M5 run from a feed row is 7.4 um there and 10.5 um in
       ``u_slice_5``, twice the drop along M5.
     - minor
     - The feed points are taken from the slice context with the longest M5
       run.
     - ``signoff`` ir at the slice level

The top's power grid and both levels' clock routing were revised after the
first sign-off read 21.3% of VSS drop and 27,084 grid markers at the top. The
revised sections of the specification (Power grid and IR drop, Clock trees)
were reviewed again against the requirements alone.

.. list-table:: Review of the revised power grid and clock trees
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A leaf of 25 um can still hold receive flops on both sides of the
       correction buffer, 10.9 um apart. Its wire must run round the buffer's
       north end, about 65 um against 11 um estimated, which adds about 21 ps
       of skew inside one leaf.
     - serious
     - None in the tree yet. The routed skew is measured, and it stays open
       in the pending list while it is over 30 ps.
     - ``make check-clock-skew`` on the routed slice
   * - G2
     - The register files' current enters a slice at its own M5 straps, so
       their share of the drop along the top's M6 pairs and M7 straps is
       counted at neither level if the top spreads each slice's current evenly
       over its pins. A model of the mesh puts a macro column midway between
       M7 straps at 11.9 mV against 7.2 mV for an even load.
     - serious
     - None. The top's sign-off analysis is kept as it is, and the
       integration notes state the weakness.
     - integration notes, section Power
   * - G3
     - The section gives no strap widths, so the split of 0.8% and 1.7%
       cannot be checked from it.
     - minor
     - The widths, spacings and pitches are now given in a table.
     - none needed
   * - G4
     - The percentages were turned into millivolts at 0.70 V with no word on
       why, while the timing targets are at 0.63 V.
     - minor
     - The section states that the percentages are of the typical 0.70 V, as
       sign-off reads them.
     - none needed
   * - G5
     - The south margin's M6 pair was centred in the margin, so its upper
       strap reached no M5 strap, which ends at the halo. The gaps between
       pairs lie wholly in the halos and their pairs fed nothing.
     - minor
     - Each pair is centred in the rows between the halos and the core's
       edge, and a span too narrow for a pair gets none.
     - top floorplan, ``signoff`` ir at the top
   * - G6
     - The 10.8 um pitch is 168.75 M7 tracks, off the M7 track grid.
     - minor
     - None. The straps are special wires, and sign-off DRC at the top (131
       of the die's 651 windows in run route-4) finds no M7 marker with them.
     - ``signoff`` drc at the top
   * - G7
     - The order of VDD and VSS in a pair is fixed in die coordinates, so it
       swaps in the MX and R180 slices, and a feed row moves by 0.36 um.
     - minor
     - None. The slice's feed points are taken from the context with the
       longest M5 run from a feed row.
     - ``make feed-points``
   * - G8
     - The section said that layers join only their neighbours, which the M5
       straps over the rails cannot do, and the test plan still fed the slice
       at the M8 landing points.
     - minor
     - Both were reworded.
     - none needed

The spare cells added for metal-only fixes (specification, section Spare
cells) were reviewed against the requirements and the specification alone.

.. list-table:: Review of the spare cells
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A fix in ``u_comp_arb_1`` that needs two new state bits finds one
       scan flip-flop in its cluster. The second spare flip-flop has an
       asynchronous set and reset, which no register of the arbiter uses,
       and it is outside scan.
     - serious
     - None. The second flip-flop is kept for a fix in a reset synchronizer,
       the only registers of its kind, and the section now says what each
       kind serves. Two new state bits take the scan flip-flops of two
       neighbouring clusters.
     - ``make spare-table``
   * - S2
     - The spares add about 35 um2 to the slice, which was sized at 54% with
       24 um2 to spare, so the sizing would call for another row pair and
       break the outline goals.
     - serious
     - None to the outline, which stays as signed off. The spares raise the
       slice's placed utilization by 0.6 points, which the runs table gives.
     - ``signoff`` placement and routing at the slice
   * - S3
     - A spare flip-flop used in a fix is on no scan chain, and putting it on
       one takes four more metal changes.
     - minor
     - None. Spares are added after the chains are stitched, so that no
       chain depends on a cell that a fix may take. A fix that adds a
       register also restitches its chain.
     - ``make flow-check``, which fails on a spare in a chain
   * - S4
     - The correction log's receive-clock spares are placed around the
       centre of all the log's flip-flops, most of them on the transmit
       clock, so they stand among transmit logic, away from the receive
       side's codeword record.
     - minor
     - None in this release. The section names the receive record as what
       they serve. A fix in it takes a longer route than in other units.
     - ``make spare-table``
   * - S5
     - The section said cluster counts follow the synthesized size, but the
       corrector, at 5,200 cells, gets four clusters where about 940 cells a
       cluster would give five or six.
     - minor
     - The section now states the rule as one to five clusters, at about one
       for each 1,000 cells, with the corrector's four.
     - none needed
   * - S6
     - The 4 um keep-out was justified by a hold room that the specification
       did not define.
     - minor
     - The section defines the hold room as the 3 um strip along each
       register file's pin edge that global placement fills to at most 40%.
     - none needed

The ECO plan of slice revision 2 (the gate-level patch on the spare cells, their
clusters and the chain positions of the new flip-flops) was reviewed against the
requirements and the specification alone, before the route that the run record
gives. The review worked each cause of leaving RUN, a clear in the cycle of a
set, a clear of bit 6 alone, a write of 0x3F, a transmit reset in RUN and a
reset pulse of one cycle, reads of ``ID`` and of bits 0, 1 and 6 of every other
register, the polarity of each new ``QN`` and the setup of the new paths
through the gates, and found them correct.

.. list-table:: Review of the revision 2 ECO plan
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Shift through the transmit chain with ``scan_en`` at 1: the patch
       named no net for the new flip-flops' ``SE`` pins, which would then
       stay on the tie-low net, so each new flip-flop loads ``D`` instead of
       ``SI`` and breaks both transmit chains of its pair at the top.
     - serious
     - The patch's ``scan`` line also moves ``SE`` to the scan enable net of
       the flip-flop that follows, as the ECO script already did, and the
       patch's description of the line now says so.
     - ``make r2-check-scan`` on the revision's databases

The plan of slice revision 3 (specification, sections Revisions, Clock trees
and Spare cells, with the revision tie block in the RTL) was read against the
requirements and the specification alone, for about ten minutes, before its
first layout run.

.. list-table:: Review of the revision 3 plan
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - OpenROAD gives a layer range to all signal nets or all clock nets, not
       to one net, so a tie net, a net between spares or a revision bit net
       can take an M4 jog over the crowded pair edge, as in revision 2, and
       nothing looks at the routed layers of these nets until the next fix.
     - serious
     - The router keeps these nets' guides on M2 and M3, and a stage after
       the timing ECO routes again, with every other wire held and M3 as
       the top layer, each of them that still reaches V3.
     - ``make check-spare-layers`` on both routed levels, which fails on a
       tie net given an M4 jog
   * - P2
     - The unused cell of a revision bit has an open output and belongs to no
       net, so global placement can leave it far from its partner, and a
       later change of the revision would need a long route.
     - serious
     - The 32 cells are placed by script after global placement, each bit's
       pair side by side beside the register read logic, FIRM and dont_touch
       with their bit nets, and listed with the spares.
     - ``make check-spares`` on every database after global placement
   * - P3
     - The test plan marked both ``run_lost`` runs "Revision 2 only", so
       revision 3's benches would have no check of ``ID`` or ``run_lost``.
     - serious
     - Both runs apply from revision 2 on, and both benches list them. The
       top run reads ``ID`` of all eight slices through the configuration
       stream.
     - the ``run_lost`` runs of both benches in ``signoff``'s ``bench`` and
       ``gatesim``
   * - P4
     - The regrouped log entries and the receive branch change the slice's
       clock insertion and its port register arrivals, so a top whose tree
       and budgets came from revision 1's views would count the PHY budgets
       from the wrong reference.
     - serious
     - The specification states that the top is laid out again from revision
       3's views, its tree, budget references and flat timing included.
     - the top's sign-off and ``make check-flat`` on release 1.3's databases
   * - P5
     - The 22 unread inputs end at a spare buffer with an open output, so the
       slice view has no setup or hold arc at these pins. After a fix takes one
       into a flip-flop, the top times it only once the views are written again.
     - minor
     - A metal-only change writes the slice's views again, and the top is
       timed with them. The ECO's timing report holds the new path to the
       slice's port budgets, 40 ps of hold outside the slice included.
     - the ECO procedure in the integration notes
   * - P6
     - The skew of revisions 1 and 2 passed at the clock tree stage and
       missed once routed, so a fix judged before routing can still miss.
     - minor
     - The fix is judged with global-route parasitics before detailed
       routing, and the routed skew decides.
     - ``make check-clock-skew`` on the routed slice with its extracted
       parasitics
   * - P7
     - The router may run another net on M2 over the open output pin of a
       revision bit's unused cell, and moving the bit would then have to
       route round it.
     - minor
     - None in the layout before the probe shows a need. The pair stands
       beside the bit's load, so the moved connection is short.
     - probe eco-2, which moves a revision bit with every other wire held

The seed 3 mutant draw of revision 3's slice left the five survivors below,
25 of 30 caught against a bar of 26. The ``resets`` run now catches M5, which
brings the draw to 26 of 30, and 20 of 20 in control logic. Of the other four,
M1 and M4 need inputs that the specification excludes, M3 changes no port,
and M2 moves only the cycle of an overflow restart, which the specification
leaves open.

.. list-table:: Survivors of the seed 3 mutant draw of revision 3's slice
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ``tx_realign`` compares ``carry_distance`` with 0 instead of 2 in a
       cycle that takes two words. A delete carried past a poisoned word
       would then be missed when the read pointer jumps two words onto its
       fixed place. That needs a short word two words before the place, but a
       delete is carried only into a poisoned codeword, to the fixed place in
       its last word, and the two words before it are poisoned words that no
       adjustment shortens. At distance 0 the carried word is the one being
       taken, and the hit of the cycle before clears the carry in that cycle.
     - none
     - None. No input reaches the changed compare with an effect.
     - run ``poison``, which carries two deletes into fixed places, one of
       them met at distance 0 in a double take
   * - M2
     - ``eb_ctrl`` never sees a full buffer, so the receive side never blocks
       and only the 60-word level starts an overflow restart. In the
       ``limits`` fill (inserts of 4 with the receive clock 5,200 ppm fast)
       the restart comes after 2,338 cycles at 59 words seen on
       ``comp_err``, where the design restarts after 2,149 cycles at 58.
     - minor
     - None. The specification gives both causes but no cycle for the
       restart. A sweep of ten receive clock phases at 3,000, 4,000 and 5,200
       ppm gave 57 to 59 words at the restart for the design and 58 to 59 for
       the mutant, so no bound holds at every phase. The 4 words between the
       overflow level and the 64 entries cover the write pointer's crossing,
       and no run of the sweep saw a wrong data byte.
     - run ``limits``, overflow between 55 and 60 words
   * - M3
     - The clock gate of ``CNT_SKP_INSERTED`` is enabled in every cycle in
       which the counter is not saturated. With no increment the counter
       reloads its own value, because the sum equals the value and cannot
       saturate.
     - none
     - None. Only the gate's enable differs, and no port shows it.
     - none needed
   * - M4
     - In ``comp_client`` the third queue slot of the conditional wait reads
       slot 0 or 1 instead of head + 2. This differs only when three entries
       wait, head is 0 or 1, and the newest is a poisoned codeword's request
       still without a response while the scan stands at the conditional
       mark after it. The scan reaches that mark at least 29 cycles after the
       poison request, and every response arrives within 17 cycles. Three
       entries would also put the oldest entry's place at least 59 words
       behind the mark, which needs 60 words in the buffer and so an
       overflow.
     - none
     - None. The wait itself is unreachable while responses keep their
       timing.
     - runs ``poison`` and ``errors``, the ``response_latency`` proof
   * - M5
     - The transmit side's receive reset synchronizer ignores ``test_mode``.
       A receive reset released with ``test_mode`` at 1 then clears
       ``STATUS.rx_in_reset`` from access cycle 4 after the release, where
       the raw reset clears it from access cycle 2.
     - minor
     - Run ``resets`` adds a receive reset with ``test_mode`` at 1 and checks
       that ``STATUS.rx_in_reset`` reads 0 from access cycle 3 after the
       release.
     - run ``resets``, which fails on the mutant with ``STATUS 0x00000009 in
       access cycle 3``

Release 1.6's change of the arbiter rules was reviewed against the
requirements and the specification alone, in its first form, which held a
joined pair to fresh samples of its errors at its first decision after a
target or band write. The review worked the clock tolerance and spread of a
pair, restarts, PHY resets and poisoned codewords of one lane, unpaired
events, joins after an end, a window or offer open at a write, broadcasts,
band and target writes in one cycle, writes during FILL and the cycle
counts of the cycle table and the register path. It found the rows below,
and the rules took their present form.

.. list-table:: Review of the release 1.6 arbiter rules
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A sample lies up to 3 words off its lane's level, so lanes joined
       with samples J = 2b + 6 apart can rest with levels 2b + 9 apart. At
       band 3 with both targets 41 and the pair's mean settled at +7, lane 0
       then peaks 18 words over its target (59 words). After the target
       write of the ``rx_reset`` case, a pair that passed the check at 12
       words with levels 15 apart takes its partner down to 8 words.
     - serious
     - Joins take J = 2b + 3 on the samples, so a joined pair's levels lie
       within 2b + 6 and each lane within b + 3 of the mean (section
       Operating range).
     - runs ``pair_skew`` (pairs joined with nothing written) and
       ``rx_reset`` (target write in joined pairs)
   * - V2
     - A write that leaves the targets' difference as it was (a broadcast
       of the value both slices hold, or a slice rewritten with its own
       value) armed the check, and the ripple of the next samples could
       then end a pair that joined at the edge.
     - serious
     - At the join the arbiter stores the lanes' level difference, and a
       joined pair is held to it less the difference of its copy of the two
       targets. No sample is compared after the join.
     - run ``pair_skew``
   * - V3
     - Both slices of a joined pair are given target 41 by two single
       writes. A decision between them sees the first alone, ends the pair,
       and the lanes adjust solo for an ordered set or more.
     - minor
     - None to the design. The interface gives the outcome and that a
       broadcast write changes both targets in one cycle.
     - run ``pair_skew``
   * - V4
     - The interface said a new target applies to ``comp_err`` from the
       next cycle, and its test row, from the second cycle after the access
       cycle.
     - minor
     - Reworded: ``comp_err`` shows it at the slice pins in the second cycle
       after the access cycle.
     - none needed
   * - V5
     - The cycle from which a write counted was given at the slice pins,
       while windows and joins are timed at the arbiter's input register.
     - minor
     - The rule now gives the cycle in which the arbiter's copy of a
       target changes, at its input register (the write's access cycle
       + 3).
     - none. A simulation of the ``registers`` run compared the copy with
       each slice's target two cycles earlier (0 mismatches over 65
       changes), but no kept test covers it.
   * - V6
     - The cycle and the band with which a band change was judged were not
       stated.
     - minor
     - No band change is watched. The pair's distance is compared with J of
       the arbiter's band in the deciding cycle.
     - none. In run ``registers`` a band of 0 ends pair 1, which the run
       joins again before its next case, but no check judges the end.
   * - V7
     - What follows a pair's end at an OS request was open: the request
       could complete a join in that cycle, and a poison request of that
       cycle had no stated outcome.
     - minor
     - The requests are decided solo as for lanes out of their pair. They
       open a join window but complete none in that cycle, and a poison
       request gets apply = 0 at once.
     - none
   * - V8
     - The interface said a joined pair ends without an event only after a
       write, leaving out unpaired events and a lane leaving RUN, and the
       test plan's "rest" named no quantity.
     - minor
     - Both reworded. The rest is the mean occupancy over one spread period.
     - none needed
