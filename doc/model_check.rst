Model check of the pair compensation protocol
=============================================

The compensation protocol between the two slices of a pair and their arbiter
``u_comp_arb_p`` is checked with two Murphi models before its RTL is written.
They are run with rumur, whose generated C is compiled with ``-O2 -mcx16`` and
run on two threads. ``make model`` builds and runs both models under
``build/model/`` and fails on any error, deadlock or a run longer than five
minutes.

``model/pair_messages.m`` checks the protocol at message level. It contains
one pair of lanes and one arbiter, both kinds of requests, decisions and
responses. It also models paired and solo operation, joining, a lane leaving
through a restart, and the transmit reset. ``model/pair_pipeline.m`` checks
the same protocol cycle by cycle through the registers of the cycle table in
the specification, section Cycle table. It adds the slice's decision queue and
its decision registers by tag. Both models take the join whenever the two
lanes' requests meet, keep a pair joined until a window runs out or a lane
leaves, and leave out the conditions on the lanes' errors under which a pair
joins and ends (specification, section Arbiter rules).

Both models check the protocol with the three changes proposed below under
Findings. The message model is also run with the marks as the specification
first placed them, and that run must report the first counterexample, so the
check is seen to fail.

Message model
-------------

Time advances in steps of about six transmit cycles. A codeword takes 5 steps,
and the window is 2 steps, which stands for the default of 8 cycles. Each lane
takes the far end's codewords with a skew of 0 or 1 step. Its shifter sees an
adjustment point 1 or 3 steps after the point's codeword reaches the lookahead.
At each codeword the far end chooses where an ordered-set run starts: nowhere,
at byte 0, late in the codeword, or at the end so that it crosses into the next
codeword. It also chooses whether the codeword is poisoned on each lane. Runs
keep the spacing of the specification, section Symbols and ordered sets: no run
starts in the codeword after a run, and a run two codewords on starts no earlier
in its codeword. The receive side marks each codeword by the rules of section
Ordered-set flags and marks, and the lookahead requests when it reaches the
mark. Every message is delivered in the step in which it is sent. A restart
can start at any step, a lane returns to RUN at a codeword boundary, and a
transmit reset can occur at any codeword boundary. An adjustment is one of two values, which is enough to
tell two decisions apart. Codewords are numbered modulo 4 for the checks.

Any message that the receiving state has no rule for stops the run with an
error. These messages are a request from the lane whose request opened the
window, a response with no outstanding request, two responses to one lane in
one cycle, and a join window while paired.

The model leaves out the register stages (the pipeline model has them), the
values of ``comp_err``, the band and the enable, and the SKP shifter's handling
of an adjustment split over a codeword boundary. It also assumes that the
ordered set sits at the same byte position in the same codeword on both lanes.

Pipeline model
--------------

The pipeline model runs in transmit cycles. A codeword takes 32 cycles, every
request is sampled at the first payload word of its codeword, and an ordered set
lies at payload word 0 or 28. The fixed place of a poisoned codeword is 28
cycles after the sample. ``WINDOW`` is 15, the largest value. The lane skew is
0 or 14 cycles, with lane 1 late. The lookahead is 6 cycles, the least, or
68 cycles. At 68 cycles a poisoned entry stays queued for 96 cycles, which
equals 59 words of occupancy plus the 28 words to the fixed place, counted with
the output framing's gaps.

Each lane holds its output register (``comp_req_valid``, ``comp_req_poison``,
``comp_active``), the arbiter's input register, the arbiter's decision register
(``comp_dec_*``, ``comp_rsp_*``), the slice's decision register, the queue of
depth 4, and the decision registers by tag. The arbiter holds ``paired``, the
window timer, the stored tag and the tag counter. There are no stalls or
bypasses. A restart stops the lane's requests for ``FLUSH_MIN`` = 5 cycles, and
the slice discards ``comp_rsp`` and ``comp_dec`` during that time.

To stay under five minutes, both lanes take the same lookahead in one run
(a lane's own checks depend only on its own lookahead). The skew is taken only at
its two ends and only with lane 1 late, since the arbiter treats the lanes alike.
The read pointer moves one word per cycle, so the second word read in a cycle
that deletes is left out. The decision values are left out,
since the message model covers them.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12

   * - property
     - messages
     - pipeline
   * - While both lanes run paired, they apply equal adjustments to the same
       far-end codeword
     - yes
     -
   * - A lane applies only the decision made for the ordered set in hand, and
       applies each one once
     - yes
     - yes
   * - Every request gets exactly one response, bound to it in request order
     - yes
     - yes
   * - No unpaired event while both lanes run, whether or not a codeword is
       poisoned
     - yes
     - yes
   * - A window is open only while both lanes are active
     - yes
     -
   * - The response (and decision) is in the slice before the ordered set or the
       fixed place reaches the shifter
     - yes
     - yes
   * - A paired decision reaches both slices in the same cycle, at most 5 cycles
       after the sample it uses
     -
     - yes
   * - The queue of depth 4 never overflows
     - yes
     - yes
   * - No unexpected message and no stuck state
     - yes
     - yes

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (2 threads)
     - result
   * - ``pair_messages``
     - 4,239,360
     - 20,340,864
     - 80 s
     - no error
   * - ``pair_pipeline``
     - 13,186,608
     - 35,139,472
     - 89 s
     - no error
   * - ``pair_messages``, marks as first placed
     - 49,214
     - 143,713
     - 1 s
     - C1, as expected

Two further pipeline runs show that the checks can fail. With ``FLUSH_MIN`` = 4
the run reports C4. With a queue depth of 3 it reports an overflow when every
codeword is poisoned and the lookahead is at its longest, so the depth of 4 has
no margin.

Findings
--------

**C1. Two requests from one lane inside one window.** A run whose head lies in
the last payload words of codeword N is marked on that word. If codeword N+1 is
poisoned on the same lane, its poison mark follows one word later. The lane then
sends its second request while the window that its first request opened is
still running, and the arbiter has no rule for that. The shortest trace the model
found takes two codewords from power-on, with lane 1 one step late.

**C2. A run at byte 0 after a poisoned codeword is lost on one lane.** Lane 1
takes a poisoned codeword N that holds no ordered set, and the poison window
closes with ``apply=0``. Codeword N+1 holds a fresh run at byte 0. Lane 0 marks
it, but lane 1 doesn't, because a part at byte 0 after a poisoned codeword gets
no mark. Lane 0's window ends without a partner, so the pair breaks and the two
lanes adjust the same ordered set differently.

**C3. A late ordered set misses the poison window.** The poison mark is at the
codeword's first payload word, while an ordered-set mark can be up to 28 words
later, beyond any window. With a head late in codeword N on lane 0 and codeword
N poisoned on lane 1, the poison window expires before lane 0 requests. Lane 0's
window then expires too, and the adjustment lands on lane 0 only. With the rule
of change P2 alone, lane 1's request for the tail in N+1 falls into lane 0's
window instead. It is then bound to the decision for codeword N and applied to
the tail.

**C4. A response reaches a restarting slice.** Lane 1 sends a poison request in
the cycle before its restart. The arbiter opens a poison window, then sees
``comp_active`` = 0 and closes it with ``apply=0``. That response reaches the
slice 4 cycles after the restart began. If the slice ignores responses for only
4 cycles, the response finds an empty queue. A request sent after those 4
cycles would take a wrong binding instead.

The following changes to the protocol make both models pass:

* **P1 (C1, C3).** The ordered-set mark goes on the first payload word of the
  codeword that holds the run head, as the poison mark does. The slice applies
  the entry at the first flagged byte at or after that word. Every request of a
  lane then comes at the start of a codeword, at least 29 words after the
  previous one. The requests of the two lanes for one codeword differ by the
  lane skew alone, and the lookahead only grows.
* **P2 (C2).** A part at byte 0 after a poisoned codeword is marked with a
  conditional kind. The slice requests for it (as an ordered set) only if the
  poisoned codeword's response was ``apply=0``. ``apply=1`` shows that the other
  lane had the head in that codeword, so the part is a tail. The response comes
  at most ``WINDOW`` + 3 cycles after the poison request, well before the next
  codeword's mark. The mark array needs the unused code (mark 0, kind 1) for
  this.
* **P3 (C4).** The slice discards ``comp_rsp`` and ``comp_dec`` while in FLUSH,
  and FLUSH lasts at least 5 transmit cycles. The restart handshake through two
  synchronizers takes longer than that.

Decisions
---------

The models rest on these choices where the protocol left a point open. The
specification must state them.

* A window opened by a request in cycle t takes the other lane's request in
  cycles t+1 to t+``WINDOW`` at the arbiter's input register. A request in cycle
  t itself counts as the same cycle.
* ``WINDOW`` must exceed the lane skew at the lookahead in cycles. Otherwise the
  lanes never join, and an unpaired event while both lanes run is a fault. The
  specification gives the condition in the skew at the ``rx_data`` pins
  (section Windows).
* The bound of 5 cycles is counted from the sample whose ``comp_err`` the
  decision uses. That is the first request for an ordered-set window, and the
  ordered-set request for a poison window.
* Two solo decisions in one cycle take consecutive tags, lane 0 first.
* A lane in FILL sends its requests with ``comp_active`` = 0, so they are
  decided solo.
* A decision queue entry is removed in the cycle in which its point reaches the
  shifter, before a new entry is written in the same cycle.
* The far end places an ordered set at the same byte position of the same
  codeword on both lanes.

Bench cases
-----------

Each counterexample is a testbench case. All cases run with ``WINDOW`` = 8 and
both lanes paired and running before the stimulus.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - case
     - stimulus
     - expected outcome
   * - C1
     - SKP run starting at payload byte 140 of codeword N on both lanes,
       codeword N+1 made uncorrectable on lane 0
     - both lanes apply the same adjustment to the run in N, the poison request
       for N+1 gets ``apply=0``, and ``UNPAIRED_p`` stays 0
   * - C2
     - codeword N uncorrectable on lane 1 with no ordered set on either lane,
       a fresh SKP run at byte 0 of N+1 on both lanes
     - lane 1 gets ``apply=0`` for N, both lanes apply one equal adjustment to
       the run in N+1, and ``UNPAIRED_p`` stays 0
   * - C3
     - SKP run starting at payload byte 140 of codeword N and crossing into N+1,
       codeword N uncorrectable on lane 1
     - lane 1 applies the decision at byte 140 of N, nothing is applied to the
       tail in N+1, the output skew between the lanes is unchanged, and
       ``UNPAIRED_p`` stays 0
   * - C4
     - lane 1 makes a poison request, and ``CTRL.restart`` is written for lane 1
       in the next cycle
     - the response for the request is discarded, the first request after FILL
       gets its own response, and no underflow is counted
