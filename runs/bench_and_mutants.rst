Benches, mutants and coverage
=============================

Both testbenches run in the sign-off command's bench check. The slice bench
has eleven runs and the top bench eleven, and every run passes on the RTL. The
slice run ``restart_request`` failed on the RTL until ``comp_client`` was
mended (below), and was kept out of the sign-off configuration meanwhile,
because a failing run stops the slice's coverage and mutant checks. The
"before" figures come from the ten runs that the configuration then held, and
the "now" figures from the sign-off runs of route-9 and route-10, which agree.

.. list-table::
   :header-rows: 1

   * - Check
     - ``rtmr_slice`` before
     - ``rtmr_slice`` now
     - ``rtmr_top`` before
     - ``rtmr_top`` now
   * - bench
     - 14 of 14 items
     - 15 of 15 items, ``restart_request`` included
     - 22 of 22 items
     - 22 of 22 items
   * - coverage, lines and branches
     - 96.1%, 93.4% (ten runs)
     - 96.1%, 93.4%
     - 98.5%, 98.7%
     - 98.5%, 98.7%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - survivors
     - 3, two proved equivalent, one proved under the response rule
     - the same 3, proofs run again
     - 3, two proved equivalent, one argued with its arbiter half proved
     - the same 3
   * - throughput, latency with fill excluded
     - 40 Gb/s, 48.9 cycles
     - 40 Gb/s, 48.9 cycles
     - 320 Gb/s, 46.7 cycles
     - 320 Gb/s, 46.7 cycles

The verdict lines of the slice runs that decided the change (``--only
design,bench,mutants,coverage``, three threads, then route-9) were::

    rtmr_slice, eleven runs, before the fix:
    FAIL  bench        14 of 15 items passed, 45 s
    ERROR coverage     1 of 2 items passed, 45 s
    ERROR mutants      0 of 1 items passed, 46 s
    rtmr_slice, eleven runs, route-9:
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  bench        15 of 15 items passed, 180 s
    PASS  mutants      2 of 2 items passed, 390 s

Where requests meet
-------------------

The port and register interface, section Where requests meet, names the run
that checks each case and each reset. The slice cases went into the slice
``registers`` run, which places them against a request to the cycle. The
marks of its case come every 4 codewords, so with equal clocks the requests
keep a grid of 128 cycles. The run writes ``EB_TARGET`` and ``CTRL``,
restarts the lane and resets its receive side from two cycles before a
request to four after it. It also places two restart writes 1 to 20 cycles
apart, and a target write in and one cycle before the FILL check at word 31.
Where the occupancy at that check falls outside the two start levels, the
receive stream is held back and the lane restarted.

The top cases went into the top ``registers`` run. Lanes 0, 2 and 4 share one
clock phase and bit offset, lanes 1 and 3 lag them by 2 and 6 words, and lane
5 matches lane 4, so the arbiters see requests in known cycles. Latencies that
the interface leaves open are measured at the ports first, from the rise and
fall of ``stat_irq``, and each is measured twice::

    EVENT_4 set 45 and 45 cycles after the arrival, writes take effect 6, 6 and 6 cycles after the header
    UNPAIRED_1 counts 53 and 53 cycles after the arrival, its clear takes effect 6 cycles after the header
    COMP_CTRL phases: 10 with the window kept, 14 with an unpaired event

The slice run gives ``a second restart write is counted from 11 cycles after
the first``. The top ``reset`` run, and every top run that brings the lanes
up, now checks the release of ``rst_n`` to the cycle (``cfg_in_ready`` in
cycle 5 or 6, the first alignment words two cycles later). The top
``rx_reset`` run bounds the first idle codeword at 38 cycles after a PHY
reset, where 37.5 were seen. The slice ``poison`` run now holds a target of 44 words and three
poisoned codewords in a row, so that a third response arrives while the first
two requests wait answered in the queue.

The new checks were seen to fail on edited copies of the RTL, with the clear
winning over the set in ``EVENT_k``, the increment winning over the clear in
``UNPAIRED_p``, an open window shortened by a new window length, and a start
level taken from a target one cycle old.

The RTL against the interface
-----------------------------

The interface allows a compensation request only while ``comp_active`` is 1
(section Compensation port, and the specification, section Pair
compensation). The slice registered ``comp_req_valid`` from a request queued
in RUN, while ``comp_active`` follows the restart state machine at once. A
restart cause in the cycle that queued a request therefore put the request on
the pins in the first cycle with ``comp_active`` at 0. The run
``restart_request`` showed it for a restart write, a ``lane_enable`` write
and a receive reset::

    ERROR compensation request in cycle 365 while comp_active is 0
    ERROR compensation request in cycle 621 while comp_active is 0
    ERROR compensation request in cycle 1005 while comp_active is 0
    BENCH FAIL 3 of 3 restart causes let a request reach the pins after comp_active fell

At the top the arbiter decided such a request solo, because its registered
``comp_active`` was already 0, and the slice dropped the response in FLUSH,
so no top port showed it. ``comp_client`` now keeps the request and its
poison flag in registers of their own (``request_valid``,
``request_poison``) and drives the pins with them gated by the run state. The
queue entry that the request left is cleared with the rest of the queue when
the lane leaves RUN. The run passes and is part of the slice bench, and the
pair protocol model, which already cleared the request pins on a restart,
needed no change. The mutant proofs that list the client's registers as
lemmas now name the two new ones, and all six proofs pass again.

One statement was read rather than found exact. ``EB_TARGET`` written in
access cycle A is used from cycle A+1, and ``comp_err``, a registered output,
shows it from cycle A+2. The run checks A+2.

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
inserts of one and two bytes, and restarts at all 32 codeword phases. The
three left at each level are answered below, each by an argument and a proof
in ``tb/mutants``. The mutants are drawn from the design, so the mended
``comp_client`` changed the top's draw. In route-9 and route-10 the top's
survivors are 1, 4 and 100. Survivor 100 is the former 101, survivor 1 is
new, and the correction buffer mutant (former 30) is no longer drawn. Its
proof stays in the set. There ``prove.sh OUTPUT_DIR`` builds each mutant by a
one-line edit of a copy of its module and runs SymbiYosys (k-induction with
yices, depth 3, from a start of zeros, with lemmas that make each proof
inductive). Every harness was also run on a changed mutant or a tighter
claim, and none of those passed.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Proof
     - Result
   * - slice 13, ``tx_encode.v:123``, ``byte_base`` reset lost
     - ``byte_base``
     - equivalent, 185 s
   * - slice 21, even bank ``ren_in`` held at 1
     - ``even_bank``
     - equivalent, 20 s
   * - slice 91, ``comp_client.v:170`` bind condition stuck at 1
     - ``response_bind``
     - equivalent while every response finds a request waiting, 1 s
   * - top 4, ``rtmr_comp_arb.v:205`` join window taken as an offer
     - ``join_response``
     - arbiter half proved, 1 s
   * - top 30, correction buffer ``ren_in`` held at 1
     - ``correction_read``
     - equivalent at the elastic buffer, 97 s
   * - top 100 (former 101), ``tx_realign.v:572`` missing response or starve ignored
     - ``response_latency``
     - arbiter half proved, 1 s
   * - top 1, ``tx_realign.v:499`` bit 2 of the follow delete stuck at 0
     - ``follow_delete``, ``decision_range``
     - equivalent while every decision lies in -4 to +4, 20 s; the range
       proved at the arbiter, 1 s

``byte_base``. In a transmit reset the mutant keeps ``byte_base``, and may add
5 in the first reset cycle, where the design clears it. The reset also clears
``encode_payload``, and the first codeword boundary after the reset clears
``byte_base`` in both one cycle before the first payload word uses it. The
proof compares ``tx_encode`` with the mutant under any inputs and resets.

``even_bank``. The mutant also reads the even bank in FLUSH and CLEAR. Its
read register then differs only in the cycle after one outside FILL and RUN.
That cycle is outside RUN, the request queue is empty because it clears while
the lane does not scan, and no delete is carried, so ``tx_realign`` does not
use the word. The proof runs two ``tx_realign`` and ``comp_client`` pairs, one
on each read register, under any moves of the restart state machine and any
buffer contents, and every signal they drive is equal.

``response_bind``. The expression is unrolled once per queue slot. Read as
the slot 3 condition, which the earlier version of this record names, or as
the bind alone, the mutant binds a response to slot 3 or to the head entry
when every queued entry already has its response. Each response answers a
request, so it finds an entry waiting. The proof compares ``comp_client``
with both readings under that rule, and without the rule it finds a
difference within three cycles. The slot 0 reading fails the ``errors`` and
``poison`` runs, and the new ``poison`` case kills the slot 1 reading, which a
queue of three answered requests reaches, so the survivor is not one of
them. The slot 2 reading would need four queued requests with the first three
answered, which needs an occupancy above 60 words, and is not proved. The
rule itself is not proved either. It would break only if an entry reached
the shifter before its response and the response came in the two cycles
before the underflow restart, which the response times of the protocol
exclude.

``join_response``. In a join window the mutant also answers the window's
owner in every cycle. The proof shows, for requests of a lane at least 29
cycles apart, that every arbiter output except ``comp_rsp_valid`` is equal,
and that ``comp_rsp_valid`` differs only 3 to 17 cycles after the owner's
request, when all of that lane's requests are answered. A slice binds a
response only to an entry without one, and its next request is at least 12
cycles further on, so the extra responses bind nothing. The spacing holds
because requests come only from marks on the first payload word of a
codeword, 29 buffer words apart, and the scan steps one word a cycle. The
slice half is argued, not proved. With the spacing cut to 5 cycles the proof
fails.

``correction_read``. The mutant also reads the correction buffer when no
codeword is read out. The read data reach only ``eb_wr_data``, and
``eb_ctrl`` writes that into a bank only with ``eb_wr_valid``, which is set two
cycles after a cycle in which both read the same entry. The proof compares
``rx_correct`` with the mutant, with the 64x64 model, and every output is
equal except ``eb_wr_data`` while ``eb_wr_valid`` is 0. Asking for
``eb_wr_data`` to be equal in every cycle fails, as it must.

``response_latency``. At the slice the ``limits`` run kills this mutant by
withholding a response. At the top no test can, because the arbiter answers
every request. The proof shows each request answered within 17 cycles
(window 15) for requests of a lane at least 29 cycles apart, and a bound of
16 fails induction. A missing response at the shifter would need an OS
entry's mark word to reach the shifter within 4 cycles of its request, where
the specification, section Elastic buffer, places a mark at least 6 words
ahead of the shifter while the occupancy stays above 9 words, or a poison
entry's fixed place within 17 cycles, which lies 28 words behind its mark.
A starve needs a short word just before a fixed place or a carried delete,
and both lie in the last word of a poisoned codeword, whose word before is
never shortened. This slice half is argued, not proved.

``follow_delete``. Signoff's mutated netlist places the stuck bit on the path
that ``head_found`` does not take, which ends in the follow branch, where
``deleted_next`` takes ``follow_amount``. That amount only ever holds the
remainder of a head delete, the wanted bytes less those that fit in the
head's word. The arbiter clamps every adjustment to -4 to +4, so a delete
wants at most 4 bytes, at least 1 fits, and the remainder never reaches 4.
The proof feeds two ``tx_realign`` copies, the design and the mutant, from one
``comp_client`` under any inputs, assuming only that each decision entering
the client lies in -4 to +4, and every output of the two copies is equal.
``decision_range`` proves that assumption on ``rtmr_comp_arb`` from reset. The
mutant was applied in its RTL form, one line in the follow branch, and not as
the netlist edit. With the mutant moved to the head delete, or the range
widened to -5 to +5, the proof fails, and a 24-step bounded run then shows
``skp_deleted`` differing. The arbiter proof fails with its clamp set to -5
or its claim cut to -3 to +3. An extended ``offsets`` run of the top bench,
which checks every slice's counters after heads in byte 0 and 1, passed on
this mutant in its RTL form, as the proof says, and was not kept.

Not run here: gate-level simulation, which needs the final netlists.
