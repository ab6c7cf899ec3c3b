========================
garua-rtmr Specification
========================

Design
======

The engine is the clock-compensation and SKP stage of a dual-link USB4 Gen4
retimer, built in ASAP7 for 1.0 GHz. The retimer joins its A and B sides over
two links, each with two lanes in each direction, so the engine is made of
eight identical lane slices. A slice takes 40 bits per cycle of its own
recovered receive clock, finds the codeword framing, checks and corrects each
codeword, and passes the payload through an elastic buffer into the common
transmit clock. On the transmit side it inserts or deletes SKP symbols,
realigns the bytes across codeword boundaries and sends new codewords in the
unchanged framing.

The slice (``rtmr_slice``) is hardened once and placed eight times in the top
level (``rtmr_top``). The top adds the configuration packet decoder with its
register path, four compensation arbiters and status aggregation. An arbiter
serves the two lanes of one link direction, which must insert and delete
identically.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells, first estimate
     - Cells, measured
     - SRAM macros
   * - partition
     - ``rtmr_slice``
     - ``u_slice_0`` to ``u_slice_7``
     - 24,000 each
     - 20,663 each, routed
     - one ``fakeregfile_64x64``, two ``fakeregfile_32x46``
   * - top
     - ``rtmr_top``
     - one, with arbiters ``u_comp_arb_0`` to ``u_comp_arb_3``
     - 13,000
     - 7,564, routed
     - none of its own

The ports and registers of both levels are given in the port and register
interface. The sign-off levels are named ``rtmr_slice`` and ``rtmr_top`` and
the modes ``func`` and ``shift``. The depth of the correction log (parameter
``LOG_DEPTH``, 8 to 32) is the sizing parameter. It is set once, from the
first synthesis and trial placement, to the value that brings the placed slice
nearest 24,000 cells. The placed count includes the hold buffers at the SRAM
inputs and the clock tree. Throughput does not depend on it. The trial
placement at a depth of 16 gave 18,295 cells, and each entry adds about 100,
so even the largest depth stays below 24,000. ``LOG_DEPTH`` is therefore 32.

The design is thus about 173,000 cells (eight slices of 20,663 and a top of
7,564, run route-3) against the first estimate of 205,000, with
every unit at full size. The first estimate was made per unit before any
synthesis. The alignment and checker units, the registers and the log came
out smaller than estimated. The frame search and barrel shift map to about
1,800 cells, the syndrome and CRC updates with precomputed matrices to about
1,300, the registers have few fields, and a log entry costs about 100 cells
where the estimate allowed 190. The decoder, the realign logic and the buffer
control came out somewhat larger. The clock tree and the hold buffers are offset by
the buffers that repair removes (20,746 cells synthesized, 20,663 routed). The top's units are smaller
still: the decoder, status aggregation and the four arbiters and hop stages
synthesize to 5,622 cells where 13,000 were planned. The table of units in
section Slice pipeline gives both figures for each unit. No logic is added to
reach the first estimate.

The RTL is frozen with the sources of commit c6f3a55. A later change names the
report, review finding or failing test that calls for it.

Revisions
---------

The slice has four revisions. The first three differ only in their registers
and in how they were made, and revision 4 also changes behaviour. ``ID`` holds
0x534C in bits 31:16 and the revision in bits 15:0.

======== ========= ========== ============================================== ===============================
Revision Releases  ``ID``     ``EVENTS``                                     Made as
======== ========= ========== ============================================== ===============================
1        1.0, 1.1  0x534C0001 bits 5:0, data bit 6 of a write ignored        full layout
2        1.2       0x534C0002 bits 6:0, ``run_lost`` in bit 6                metal-only ECO on release 1.1
3        1.3       0x534C0003 bits 6:0, ``run_lost`` in bit 6                full layout (respin)
4        1.4 - 1.6 0x534C0004 bits 6:0, ``run_lost`` in bit 6                full layout (respin)
======== ========= ========== ============================================== ===============================

Firmware that polls ``STATUS.running`` misses a lane that leaves RUN and
returns to it between two polls, and ``EVENTS.overflow`` and
``EVENTS.underflow`` catch only two of the restart causes. Revision 2 adds
the sticky bit ``EVENTS.run_lost``, which every cause of leaving RUN sets
except the transmit reset. Its timing and clear rule are given in the port
and register interface, section Slice registers. The ports, the pin order,
the port budgets, the top's registers and the ``stat_event`` pulses are those
of revision 1, and ``reg_req_wdata[6]`` becomes an input that the slice
reads.

Revision 2 was made as an ECO on release 1.1's routed slice, whose spare
cells took the new logic. Revision 3 has revision 2's registers and is laid
out again in every layer, from sources that hold its function directly. It
reads its own ``ID``, so that software tells the respin from the metal fix.
Its outline, pins and pin order are revision 1's, so the top's floorplan and
the slices' placements stand. The top is laid out again from revision 3's views, so
its clock tree, the insertion that its port budgets count from and its flat
timing follow the new slice. Revision 3 is also laid out for the next fix in
metal alone (section Spare cells): bits 15:0 of ``ID`` come from tie cells
that such a fix can rewrite, every input that the slice does not read ends at
a spare buffer, and the nets among spare cells stay on M1 to M3.

Revision 4, with the top of release 1.4, keeps revision 3's registers, ports
and pin order and changes behaviour in four places. A received idle codeword
passes through the elastic buffer (section Correction and poisoning).
``EB_TARGET`` and ``COMP_CTRL.band`` take narrower ranges, and a pair joins
only when the lanes' errors are close (sections Operating range and Arbiter
rules). The transmit side sees a receive reset end only after the receive side
has left it, and the log takes no record meanwhile (section Resets).
``STATUS.occupancy`` reads 0 from the first cycle of FLUSH.

Release 1.5 keeps revision 4 and its ``ID``, and both levels are laid out
again, the slice with a rebalanced receive clock tree (section Clock trees)
and with the open outputs of its port spares kept free for a metal-only fix
(section Spare cells). Its top ends a pair whose lanes' errors lie too far
apart at a decision. Release 1.6 keeps release 1.5's slice and changes the
top's arbiters alone. They join a pair within a smaller distance, and hold a
joined pair to the level difference that its lanes had at the join, less
their targets' difference, so that the ripple of later samples never parts
it (sections Operating range and Arbiter rules). Its top is laid out again.

Each release is built from its own commit. The head builds release 1.6 only.

Lanes
-----

Slice k serves link L, direction D (0 for A to B) and lane N, with
k = 4L + 2D + N. Slices 2p and 2p+1 form pair p and are served by
``u_comp_arb_p``. In its own frame a slice receives on its west edge, sends on
its east edge and faces its pair partner across its south edge (the pair
edge). Rows are counted from the north.

===== ==== ========= ==== ============= ================ === ===========
Slice Link Direction Lane Receives      Sends            Row Orientation
===== ==== ========= ==== ============= ================ === ===========
0     0    A to B    0    ``a_rx_*_00`` ``b_tx_data_00`` 0   R0
1     0    A to B    1    ``a_rx_*_01`` ``b_tx_data_01`` 1   MX
2     0    B to A    0    ``b_rx_*_00`` ``a_tx_data_00`` 2   MY
3     0    B to A    1    ``b_rx_*_01`` ``a_tx_data_01`` 3   R180
4     1    A to B    0    ``a_rx_*_10`` ``b_tx_data_10`` 4   R0
5     1    A to B    1    ``a_rx_*_11`` ``b_tx_data_11`` 5   MX
6     1    B to A    0    ``b_rx_*_10`` ``a_tx_data_10`` 6   MY
7     1    B to A    1    ``b_rx_*_11`` ``a_tx_data_11`` 7   R180
===== ==== ========= ==== ============= ================ === ===========

Every slice spans the core from the west PHYs to the east PHYs. Each 80-bit
PHY bus therefore runs inside its own partition, and the two flow directions
pass each other in alternate pairs of rows without crossing at the top.

Line format
===========

Bit and byte order
------------------

Bit 0 of a 40-bit word is first on the line. Byte b of a word is bits
8b+7:8b, so byte 0 is first on the line. In words 1 to 29, byte b of word w
is payload byte 5(w-1)+b. The CRC bytes are sent most significant
byte first. Inside the CRC calculation, bit 7 of each byte is shifted in
first.

Codeword
--------

A codeword is 32 words (160 bytes). The alignment word is not covered by the
CRC or the Reed-Solomon code.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Content
   * - 0
     - alignment word, bytes A3 5C 0F 96 E2 in line order (40'hE2_96_0F_5C_A3)
   * - 1 to 29
     - payload bytes 0 to 144
   * - 30
     - byte 0 OS_FIRST, byte 1 OS_COUNT, bytes 2 to 4 CRC[31:24], CRC[23:16],
       CRC[15:8]
   * - 31
     - byte 0 CRC[7:0], bytes 1 to 4 RS parity P3, P2, P1, P0

OS_FIRST is the index of the first ordered-set byte in the payload (0 to 144)
and OS_COUNT is the number of ordered-set bytes (0 for none, else 1 to 145).
A codeword without ordered-set bytes is sent with OS_FIRST and OS_COUNT both
0x00.

CRC-32
------

The CRC uses polynomial 0x04C11DB7 with initial value 0xFFFFFFFF, no
reflection and no final XOR. These are the CRC-32/MPEG-2 parameters, whose
check value for the ASCII string "123456789" is 0x0376E6E7. The CRC covers 147
bytes in line order: payload bytes 0 to 144, OS_FIRST and OS_COUNT.

Reed-Solomon code
-----------------

The code is a systematic RS(155,151) over GF(2^8) with field polynomial 0x11D
and alpha = 0x02. The generator is

  g(x) = (x+1)(x+alpha)(x+alpha^2)(x+alpha^3) = x^4 + 0x0F x^3 + 0x36 x^2 + 0x78 x + 0x40

The 155 symbols are words 1 to 31 in line order. Word 1 byte 0 is the
coefficient of x^154 and word 31 byte 4 (P0) that of x^0. The parity is
m(x) x^4 mod g(x), with P3 the coefficient of x^3. The syndromes are
S_j = r(alpha^j) for j = 0 to 3. A symbol index i (0 to 154) in registers and
logs is the exponent, so word 1 byte 0 is index 154 and word 31 byte 4 is
index 0.

Symbols and ordered sets
------------------------

======= ====
Symbol  Byte
======= ====
SKP     0xB5
SKP_END 0xE1
IDLE    0x00
======= ====

A SKP ordered set is a run of n SKP bytes followed by one SKP_END. The far-end
transmitter sends n = 8 to 16, in the same codeword on both lanes of a link
direction, every 2 to 4 codewords. The engine sends n = 4 to 20. Runs start at
least 290 payload bytes apart, so a codeword holds at most one run or one part
of a run. A run can cross one codeword boundary. Its head is then described in
codeword N, where it ends at byte 144, and its tail in codeword N+1 with
OS_FIRST = 0.

Idle codeword
-------------

A transmitter with no data sends idle codewords: payload bytes all 0x00,
OS_FIRST = 0xFF, OS_COUNT = 0x00, with valid CRC and parity. OS_FIRST = 0xFF
alone marks a codeword as idle. Words 30 and 31 of the idle codeword are
40'h8C_E1_04_00_FF and 40'h66_EC_C9_8A_5F (CRC 0x04E18C5F). Idle codewords
count among the 2 to 4 codewords between ordered sets, so a transmitter with
no data still sends its SKP ordered set, in a codeword whose other payload
bytes are IDLE.

Receive side
============

Lock and loss
-------------

The receiver keeps an 80-bit window made of the current word and the previous
one, with the previous word in bits 39:0. The aligned word at bit offset o (0
to 39) is window[o+39:o]. All comparisons with the alignment word are exact.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Behaviour
   * - HUNT
     - Every cycle the window is searched at all 40 offsets, once both halves
       hold data received after reset. The lowest matching offset o is taken,
       the matching word becomes word 0 and the state becomes CONFIRM.
   * - CONFIRM
     - At each later word 0 the aligned word at offset o must equal the
       alignment word. A mismatch returns to HUNT, which searches again from
       the next cycle. The CONFIRM_COUNT-th match enters LOCKED.
   * - LOCKED
     - A word 0 that differs from the alignment word counts a miss, and a
       match clears the count. LOSS_LIMIT consecutive misses return to HUNT,
       which searches again from the next cycle. This is a loss of framing.

CONFIRM_COUNT (1 to 3, default 2) and LOSS_LIMIT (1 to 7, default 4) are
register fields. Only codewords received in LOCKED are processed. The first is
the codeword that begins with the alignment word that completed CONFIRM. A
codeword whose alignment word is missed is still processed, unless the miss
ends the lock. Each processed codeword, idle ones included, gets a 15-bit
codeword number, which starts from 0 at the first codeword of every lock and
wraps.

Correction and poisoning
------------------------

Each processed codeword is checked and gets one of three results.

============= ==== ====================================================
Result        Code Condition
============= ==== ====================================================
clean         0    all syndromes zero and the CRC matches
corrected     1    one symbol corrected and the CRC then matches
uncorrectable 2    anything else
============= ==== ====================================================

A single error is accepted when S0, S1, S2 and S3 are all non-zero,
S1^2 = S0 S2, S2^2 = S1 S3 and X = S1/S0 = alpha^i with 0 <= i <= 154. Symbol i
is then corrected by XOR with e = S0. With ``CTRL.correct_en`` = 0 every
codeword with a non-zero syndrome is uncorrectable. The CRC is checked over
the corrected bytes, and a mismatch makes the codeword uncorrectable even when
the code found it clean or corrected it.

An uncorrectable codeword is poisoned. All 29 of its payload words enter the
elastic buffer as received, without correction, with the poison flag and
without ordered-set flags. A good (clean or corrected) codeword with
OS_FIRST = 0xFF is idle. It is checked, numbered, counted and logged like any
other, and its 29 payload words enter the elastic buffer like those of any
other good codeword, without ordered-set flags or a mark. The transmit side
forwards its 145 bytes as payload, so an idle codeword between data codewords
leaves no gap in the output. A poisoned codeword is never taken as idle.

Ordered-set flags and marks
---------------------------

In a good codeword, payload byte i carries an ordered-set flag when
OS_FIRST <= i < OS_FIRST + OS_COUNT, with the sum taken in 9 bits, so a run
that would extend past byte 144 is cut off there. A good codeword with
OS_FIRST from 145 to 254 gets no flags and no mark.

A mark is kept as two bits per buffer entry (mark and kind), and only the
first payload word of a codeword can carry one.

=========== ========== ==================================================
Mark        Mark, kind Placed on the first payload word of
=========== ========== ==================================================
OS          1, 0       a good codeword that holds a run head
poison      1, 1       every poisoned codeword
conditional 0, 1       a good codeword whose run part starts at
                       OS_FIRST = 0 right after a poisoned codeword and
                       holds at least six bytes
=========== ========== ==================================================

The OS mark is set wherever the head lies in its codeword, and the
adjustment decided for it applies at the first flagged byte at or after the
marked word. A part at OS_FIRST = 0 counts as a head in the first codeword
after lock, or when the previous processed codeword was good and its byte 144
was not flagged. After a poisoned codeword such a part is either the tail of
a run that the poisoned codeword hid or a new run, and it gets the
conditional mark. The transmit side sends an OS request for a conditional mark
only if the response to the poisoned codeword's request was apply = 0. A
poisoned codeword settled in FILL counts as apply = 0. A response of apply = 1
shows that the other lane held the head in that codeword, so the run was
already adjusted at the poisoned codeword's fixed place and the part gets no
request. The scan of marks waits at a conditional mark until that response has
arrived.

A part shorter than six bytes after a poisoned codeword gets no mark at all.
It can only be the tail of a run, because a new run holds at least nine
bytes, and the shifter places an insert after the head's first word, which
must then hold SKP symbols only. Both lanes see the same short tail, so
neither requests for it.

Every mark sits on the first payload word, so the marks of the two lanes for
the same far-end codeword lie no further apart than the lane skew. A poison
offer can therefore meet the other lane's request inside the window even when
the run head lies late in the codeword. With the mark on the head's own word, a
head at payload byte 120 would be requested about 24 cycles after the other
lane's poison mark, beyond the longest window of 15 cycles.

Slice pipeline
==============

.. list-table::
   :header-rows: 1
   :widths: 16 8 46 14 16

   * - Unit
     - Clock
     - Function
     - Cells, estimate
     - Cells, synthesized
   * - ``rx_align``
     - rx
     - input register, window, frame search, barrel shift, lock
     - 3,000
     - 1,786
   * - ``rx_check``
     - rx
     - RS syndromes and CRC-32 at 5 bytes a cycle
     - 2,500
     - 1,337
   * - ``rx_decode``
     - rx
     - error value and location, consistency, CRC fix-up
     - 3,500
     - 4,184
   * - ``rx_correct``
     - rx
     - correction buffer, readout, correction, flags and marks
     - 1,500
     - 1,018
   * - ``corr_log``
     - tx
     - log of corrected codewords, fed by one record a codeword from the
       receive side
     - 3,000 at 16
     - 3,426 at 32
   * - ``eb_ctrl``
     - rx and tx
     - pointers, Gray synchronizers, occupancy, marks, restart
     - 1,000
     - 1,415
   * - ``tx_realign``
     - tx
     - bank mux, SKP shifter with insert and delete, repack
     - 2,500
     - 3,149
   * - ``tx_encode``
     - tx
     - descriptor, CRC-32, RS parity, alignment word, poisoning
     - 3,000
     - 2,380
   * - ``comp_client``
     - tx
     - lookahead, occupancy sample, decision queue
     - 500
     - 820
   * - ``slice_regs``
     - tx
     - registers, counters, status, receive-side controls
     - 3,000
     - 1,205

The correction buffer (``fakeregfile_64x64``, both ports on the receive clock)
holds two codeword halves of 32 entries. One codeword is read out and
corrected while the next is written. Bits 39:0 of an entry are used and the
rest are written as zero. The transmit side reads both elastic buffer banks in
every cycle, so the bank mux and the SKP shifter see a 10-byte window in the
cycle of the read. CRC and parity are updated with precomputed matrices to keep
the encoder well inside the period.

Every processed codeword, idle ones included, gives one record (status,
codeword number, symbol index and error value) that crosses to the transmit
clock through a four-phase handshake with a round trip of about 12 cycles.
The records update the counters and events, and a corrected codeword's record
becomes a log entry. A record that arrives while the previous one is still in
flight is dropped, which cannot happen at one record per 32 cycles.

Latency
-------

The first payload word of a codeword has the longest latency of any byte,
because it waits for the rest of its codeword. Its latency from the receive pin
to the transmit pin, without the elastic buffer's fill, is bounded by one
codeword time plus 28 cycles, 60 cycles.

========================================================== ============
Step                                                       Cycles
========================================================== ============
``rx_data`` pin to the elastic buffer write                42
buffer write to the encoder input, less the fill           3.2 to 3.7
encoder to the ``tx_data`` pin                             3
total                                                      48.2 to 48.7
========================================================== ============

The receive figure covers the input register, the frame search, the rest of
the codeword, decoding and correction. The buffer figure holds at equal clock
periods. This leaves about 11 cycles of margin. The measurement is defined in
section Performance.

Elastic buffer
==============

The buffer is two ``fakeregfile_32x46`` banks that hold the even and the odd
word addresses, 64 entries in all. They are written on the receive clock and
read on the transmit clock.

===== ===================================================
Bits  Entry field
===== ===================================================
39:0  payload data
44:40 ordered-set flags of bytes 4 to 0 (bit 40 is byte 0)
45    poison
===== ===================================================

The marks are a flip-flop array of 64 entries of two bits, coded as in section
Ordered-set flags and marks. They are written on the receive clock with the
entry and read on the transmit clock only for entries that the
synchronized write pointer shows as written.

The write pointer is a 7-bit binary count on the receive clock and crosses to
the transmit clock as a Gray count through a two-stage synchronizer. The read
side crosses back a released word pointer, also 7-bit Gray. A cycle that
deletes SKP symbols can consume two words, so the released pointer steps at
most one word a cycle and catches up afterwards. The occupancy is the
synchronized write pointer minus the read word pointer, 0 to 64 words,
computed on the transmit clock.

Each clock is 1.0 GHz within 100 ppm, with triangular down-spread of up to
5,000 ppm at 30 to 33 kHz. The two lanes of one link direction come from one
far-end transmitter, so their recovered clocks share its frequency and spread
and differ only in phase. Every other pair of clocks spreads independently,
so a recovered clock and ``tx_clk`` can differ by 5,200 ppm at any instant.
Over the 640 bytes of four codewords between ordered sets this is 3.3 bytes,
so one ordered set may gain or lose up to 4 SKP symbols. The arriving lengths
of 8 to 16 leave that room both ways.

========= ================================ ==================================
Level     Value                            Action
========= ================================ ==================================
target    ``EB_TARGET``, 25 to 41 words    compensation aims here, default 32
overflow  60 words or more                 restart, sticky event
underflow 8 words or fewer while in RUN    restart, sticky event
========= ================================ ==================================

The receive side stops writing when 64 words are unreleased. This blocked
state crosses to the transmit clock and counts as an overflow, because the
synchronizer delays can let the writer meet a full buffer before the transmit
side sees 60 words.

The transmit side scans the marks as the synchronized write pointer passes
their entries. For a marked entry it samples its occupancy and sends a
compensation request. A marked word is then seen at least 6 words before it
reaches the shifter as long as the occupancy stays above 9 words, and the
underflow level of 8 words keeps the lane inside that condition. A full
request queue (section Slice side) stalls the scan. If an unscanned word comes
within 4 words of the read pointer, the lane restarts with an overflow event.

Operating range
---------------

The ranges of ``EB_TARGET`` (25 to 41 words) and ``COMP_CTRL.band`` (0 to 3
words) keep every lane inside the buffer's limits under the clock tolerance.
With band b, a lane in RUN stays within 2b + 10 words of its target.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Term
     - Words
     - Cause
   * - settled error
     - b + 4
     - A decision moves min(4, ``|e|`` - b) symbols, and 3 symbols fall short
       of the 3.3 bytes of drift between ordered sets. The sampled error of a
       solo lane, or the mean error of a pair, therefore settles within b + 4
       words of the target.
   * - lane against the pair's mean
     - b + 3
     - Two lanes join only with their sampled errors within J = 2b + 3
       words of each other, 2b for where each may rest inside the band and
       3 for the ripple between a sample and the lane's level, so their
       levels lie within 2b + 6. Identical decisions keep the difference of
       the levels, since the two lanes' clocks share their frequency. A
       target write changes the errors' difference, and the pair ends where
       it takes the pair's distance past J (section Arbiter rules).
   * - ripple
     - 3
     - 29 writes and 29 reads a codeword at unrelated phases move the
       occupancy by up to 3 words between samples.

With b at most 3 a lane stays within 16 words of its target, so between 9 and
57 words over the targets 25 to 41. That is above the underflow level of 8
words and below the 58 words at which the transmit side sees the writer
blocked (64 unreleased words less the lags of the two pointer synchronizers).

A lane enters RUN solo with S to S + 28 words, where S is the start level of
section Restart. That is 12 to 54 words over the targets 25 to 41, and 9 to 57
with the ripple. It then moves towards its target, because outside the band
every decision points there and 4 symbols exceed the drift of 3.3 bytes. It
joins its partner only once their errors are within J (section Arbiter rules),
so a lane that returns from a PHY reset stays solo until its own compensation
has brought it there. Once joined, the two lanes adjust every ordered set
alike for as long as both stay in RUN and nothing is written, wherever inside
J they joined.

A write of ``EB_TARGET`` moves that lane's error by up to 16 words at once.
If the write takes the pair's distance past J, the pair ends without an event at its
next decision, each lane follows its own target solo, and the two join again
once their errors are within J. Otherwise the pair stays joined and decides
on the mean error, which the write has moved by half the step. The partner
therefore moves too, by half the step while the pair stays joined, or to
within b + 3 words of the pair's mean error once the lanes join again,
inside the margin above. A smaller band ends in the same way a pair that its
new J no longer holds.

Transmit side
=============

Output framing
--------------

A free-running word counter is 0 in the first cycle after the transmit reset
and counts 0 to 31. It is the same in every slice, because ``tx_rst_n`` leaves
reset in the same cycle everywhere. Word 0 carries the alignment word, words 1
to 29 the payload and words 30 and 31 the descriptor, CRC and parity. The
encoder takes 3 cycles, so ``tx_data`` carries word (n - 3) mod 32 while the
counter is at n. The payload byte stream comes from the elastic buffer, which
never runs out of data in RUN, because the underflow restart comes first. An
output codeword whose first payload word is taken while the lane is not in RUN
(FLUSH, CLEAR or FILL) is sent as an idle codeword. If the lane leaves RUN at
a later payload word (at a restart), the rest of the payload is sent as 0x00
bytes and the codeword is poisoned.

SKP adjustment
--------------

A decision gives a signed adjustment adj of -4 to +4 symbols for one ordered
set, positive for an insert.

* An insert places adj SKP bytes right after the first SKP byte of the run.
  The inserted bytes carry the ordered-set flag.
* A delete removes ``|adj|`` SKP bytes starting with the first SKP byte of the
  run.
* When the run crosses into a good codeword, its tail is flagged and a delete
  continues into it.

The shifter works on whole words. An insert is placed after the word that
holds the first SKP byte, and a delete shortens that word and continues at the
start of the next. The bytes from the first SKP byte to the end of its word are
all SKP, so the output byte stream equals the one the rule gives. Arriving sets
hold at least 8 SKP, so a delete never reaches SKP_END.

The realignment offset between input and output codewords (0 to 144 bytes)
moves with every adjustment.

Poisoned codewords
------------------

A lane whose copy of a codeword is poisoned cannot see the ordered set in it.
It applies the pair's decision at the codeword's fixed place, payload byte 140
(the first byte of its last payload word). An insert of r places r SKP bytes
before byte 140, and these bytes carry the poison flag and no ordered-set
flag. A delete of r removes bytes 140 to 140+r-1. The adjustment at the fixed
place is the codeword's own decision plus any remainder (below). A delete of
more than 5 there can only follow a mispairing and is clipped to 5.

If a run ends at byte 144 before ``|adj|`` symbols have been deleted and the
next codeword in the buffer is poisoned, the remainder is deleted at that
codeword's fixed place. Both parts together are one adjustment, which consumes
one decision, and the SKP counters take each part when the shifter makes it
(port and register interface, section Slice registers). An insert never
splits, because it follows the first SKP byte. If the lane restarts before the
remainder is applied, the remainder is dropped.

Descriptor and poisoned output
------------------------------

OS_FIRST and OS_COUNT of an output codeword give the first flagged byte and the
number of flagged bytes among its 145 payload bytes. An output codeword with
any poisoned byte is sent with its CRC inverted (bitwise NOT) and with RS
parity computed over what is sent, so the next receiver finds it
uncorrectable.

Pair compensation
=================

The two slices of a pair must adjust their ordered sets identically. Each
slice asks its arbiter for a decision when a marked word becomes visible. The
arbiter returns one decision to both slices with a tag of its own, so the lanes
never need to agree on a count of ordered sets.

Messages
--------

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Message
     - Direction
     - Meaning
   * - ``comp_req_valid``
     - slice to arbiter
     - request for a marked word, one-cycle pulse
   * - ``comp_req_poison``
     - slice to arbiter
     - 1 for a poison mark, 0 for an OS or conditional mark
   * - ``comp_err[7:0]``
     - slice to arbiter
     - occupancy minus target in words, signed, every cycle
   * - ``comp_active``
     - slice to arbiter
     - the lane is in RUN
   * - ``comp_dec_*``
     - arbiter to slice
     - decision, with adjustment and tag
   * - ``comp_rsp_*``
     - arbiter to slice
     - response to the oldest request, with apply and tag

A slice sends at most one request a cycle, in buffer order, and only while it
is in RUN. Every request gets exactly one response, in request order, unless
the lane leaves RUN first.

Cycle table
-----------

===== ===============================================================
Cycle Event
===== ===============================================================
0     occupancy sample and request registered at the slice pins
1     arbiter input register in the pair channel
2     decision register in the arbiter
3     ``comp_dec_*`` and ``comp_rsp_*`` registered in both slices
===== ===============================================================

A decision must land identically in both slices within 5 transmit cycles of
the occupancy sample, so 2 cycles are spare. The bound counts from the sample
whose ``comp_err`` the decision uses. That is the request that opens an OS
window, or the OS request that meets a poison offer, and the decision lands in
cycle 3 after it.

Decision rule
-------------

With e the error in words and b the dead band (``COMP_CTRL.band``, 0 to 3):

* e > b gives adj = -min(4, e - b), a delete.
* e < -b gives adj = +min(4, -b - e), an insert.
* Otherwise adj = 0.

A paired decision uses e = (err0 + err1) >>> 1 (arithmetic shift), with both
lanes' ``comp_err`` taken in the cycle of the deciding request. A solo decision
uses the lane's own error. ``COMP_CTRL.enable`` = 0 forces adj = 0, and the
decisions are still sent. Each arbiter works from its own registered copy of
``COMP_CTRL``, so a change of window, band or enable takes effect one cycle
after the register is written.

The tag is a 2-bit count per arbiter that starts at 0 after reset and steps by
one with every decision. Two solo decisions in one cycle take tags T (slice
2p) and T+1 (slice 2p+1). A response with apply = 0 carries tag 0.

Windows
-------

Windows are timed at the arbiter's input register, cycle 1 of the cycle table.
A window opened by a request in cycle t there takes the other lane's request
in cycles t+1 to t+W, with W = ``COMP_CTRL.window`` (1 to 15). A request of the
other lane in cycle t itself counts as the same cycle. When a window runs out
unmatched, its outcome is in the arbiter's decision register, and so at the
slice pins, in cycle t+W+1. A window keeps the length it had when it opened.

W must be at least the lanes' skew at their ``rx_data`` pins in cycles,
rounded up, plus 2, because otherwise the lanes never join. A marked word is
written to the buffer at the 42nd ``rx_clk`` edge after the one that samples
the pin word holding its first bit. Its request reaches the arbiter's input
register at the 5th ``tx_clk`` edge counted from the first one that samples
the new write pointer, through two synchronizer stages, the pointer register,
the request register and the input register. The scan of marks is at the word
by then, because it catches up with the pointer in the three cycles between
codewords. Beyond the skew s at the pins, two roundings move the lanes apart,
by less than a cycle each. Each lane cuts its aligned words at its own
``rx_clk`` edges, wherever its framing's bit offset lies, and each written
pointer waits for the next ``tx_clk`` edge. The requests therefore reach the
input register at most ceil(s) + 1 cycles apart, and one cycle more when the
write pointer's synchronizer resolves late. The default window of 8 covers a
skew of up to 6 cycles (6 ns).

Arbiter rules
-------------

The arbiter holds a paired flag (0 after reset), one window with its timer, the
stored decision (adj and tag) and the tag count. An OS window is opened by a
decided OS request and waits for the other lane, and a poison offer is opened
by a poison request.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event while paired
     - Action
   * - OS request from one lane, no window open
     - Decide, send the decision to both slices and apply = 1 to the
       requester, and open an OS window for the other lane.
   * - The other lane's OS or poison request inside that window
     - Apply = 1 with the stored tag, and the window closes.
   * - That window ends unmatched
     - Unpaired event, counted per pair, and paired becomes 0.
   * - OS from both lanes in one cycle, or OS from one and poison from the
       other
     - Decide, send the decision to both and apply = 1 to both.
   * - Poison request from one lane, no window open
     - Open a poison offer.
   * - The other lane's OS request inside the offer
     - Decide with both lanes' errors of that cycle, send the decision to both
       and apply = 1 to both.
   * - An OS request that would be decided for the pair while the pair's
       distance (below) exceeds J = 2b + 3 words
     - Paired becomes 0 without an event, an open poison offer gets
       apply = 0, and the OS requests of that cycle are decided solo as for
       lanes out of their pair. They open a join window but complete none,
       so the pair does not join again in that cycle.
   * - The other lane's poison request inside the offer, or poison from both
       in one cycle
     - Apply = 0 to both. No event, and the pair stays.
   * - The offer ends unmatched
     - Apply = 0 to the poisoned lane. No event, and the pair stays.

The arbiter keeps a copy of both slices' ``EB_TARGET`` (T0 for slice 2p, T1
for slice 2p+1), taken from the register path and held to the register's
range. A write, broadcast or not, changes the copy in the cycle in which the
slice's ``comp_err`` at the arbiter's input register first shows it, which
is the write's access cycle + 3. When a pair joins, the arbiter stores the
level difference err0 - err1 + T0 - T1 of the completing cycle. Identical
decisions keep the difference of the lanes' levels, so the stored figure
less the present T0 - T1 is the errors' difference without the ripple of
later samples. Its magnitude is the pair's distance, which only a target
write changes, and it is compared with J of the arbiter's band in the
deciding cycle. A joined pair is never held to fresh samples of its errors.

An ordered set that one lane sees and the other loses in a poisoned codeword
is handled through the poison offer. An uncorrectable codeword without an
ordered set only offers its fixed place, and the offer expires silently, so it
never breaks the pair.

With the marks on the first payload word, a lane never requests twice inside
its own window in normal traffic. The arbiter still defines these cases.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Action
   * - Poison request from the lane that holds an open OS window
     - Apply = 0 at once, and the window stays open.
   * - OS request from the lane that holds an open OS window
     - Unpaired event, paired becomes 0, and the OS request is decided solo.
   * - Any request from the lane that holds an open poison offer
     - The earlier poison request gets apply = 0, and the new request becomes
       a new offer.
   * - The other lane's request and the window holder's request in one cycle
     - The other lane's request is handled first, then the holder's as a new
       request.

A lane out of its pair is solo. Its OS request gets a solo decision sent to
that slice alone with apply = 1, and its poison request gets apply = 0 at once.
Requests are also decided solo while either lane's ``comp_active`` is 0. When
``comp_active`` falls on either lane, paired becomes 0, an open OS window is
dropped without an event, and an open poison offer is answered with apply = 0.

While unpaired and with both lanes active, an OS request opens a join window
(poison requests do not count). When the other lane's OS request falls inside
it, or both lanes send OS requests in one cycle, the pair joins if the two
lanes' errors, both taken from the arbiter's input register in the cycle of
the completing request, differ by at most J = 2b + 3 words (section Operating
range). Paired then becomes 1 for the requests that follow. Otherwise the
completing request opens a join window of its own, owned by the requesting
lane, or by lane 2p+1 when both lanes requested in that cycle. The two
requests are decided solo either way. A newer OS request from the same lane
restarts the join window, and a join window that runs out ends silently.

Slice side
----------

A slice keeps a queue of up to 4 outstanding requests. Each response binds the
oldest entry without one. The decisions are held by tag in 4 entries. When the
matching ordered set, or the poisoned codeword's fixed place, reaches the
shifter, the slice applies the adjustment of the bound tag if apply = 1 and
nothing if apply = 0. A non-zero adjustment at a fixed place followed by a run
head in the first words of the next codeword comes only from a mispairing, and
may restart the lane with an underflow event. An entry that reaches the
shifter without a response counts as an underflow and starts a restart. A
queue entry is removed in the cycle in which its place reaches the shifter,
before a new entry is written in that cycle.

The slice ignores decisions and responses outside RUN, and its queue is
cleared when the lane leaves RUN. Marks that the scan passes during FILL are
settled without a request, so their ordered sets and fixed places are not
adjusted.

The protocol was model-checked before its RTL was written. The pair protocol
model check gives the models, what they leave out, the results, and the
changes P1 to P3 that it led to.

Restart
=======

A transmit reset, a receive reset seen on the transmit side, loss of framing,
overflow, underflow, a write of ``CTRL.restart`` and ``CTRL.lane_enable`` = 0
all start the same restart, run by a state machine on the transmit clock.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Step
     - Action
   * - FLUSH
     - ``comp_active`` falls, reading stops, idle codewords are sent from the
       next codeword boundary, and the restart request (a level) is raised to
       the receive side.
   * - CLEAR
     - The receive side clears the write pointer and the marks, stops writing
       and raises its acknowledge (a level), whether or not its own reset is
       asserted. The transmit side then clears its read pointers and drops the
       request, and the receive side drops the acknowledge.
   * - FILL
     - The receive side writes again from the first payload word of a codeword
       once it is LOCKED and out of reset. The transmit side waits for the
       start level at a codeword boundary.
   * - RUN
     - Reading starts at buffer word 0 in the next output codeword's first
       payload slot and ``comp_active`` rises. The lane enters RUN out of its
       pair.

FILL ends at the first codeword boundary, checked while the word counter is
31, at which the occupancy is at least the start level

  S = min(26, max(12, ``EB_TARGET`` - 14)) words.

The buffer gains 29 words a codeword while the lane waits for a boundary, so
starting at the first boundary with the target reached would land anywhere
from the target to 28 words above it and could overflow. With S, reading
starts within 15 words of the target (section Operating range).

Request and acknowledge each cross through a two-stage synchronizer, and the
round trip makes FLUSH last at least 5 transmit cycles. The slice relies on
this to drop responses to requests made before the restart. While
``CTRL.lane_enable`` is 0 or the transmit side sees the receive side in reset
(section Resets), the lane stays in FLUSH. A restart cause during FLUSH joins
the restart in progress. A cause during CLEAR lets the handshake finish and
then enters FLUSH again, and a cause in FILL or RUN starts a new restart.
``CNT_RESTARTS`` counts restarts that begin in FILL or RUN, so the one that
follows a transmit reset is not counted. From revision 2 every restart that
begins in RUN sets ``EVENTS.run_lost``, unless its cause is the transmit
reset.

Resets
======

``rst_n`` resets the whole engine. A per-lane PHY reset (``a_rx_rst_n_LN`` or
``b_rx_rst_n_LN``) resets one slice's receive side alone. The top combines it
with ``rst_n`` (an AND, asynchronous) into that slice's ``rx_rst_n``. The
transmit reset is ``rst_n`` synchronized once to ``tx_clk`` at the top and
passed through two pipeline stages of equal depth (one in the north band, one
in each pair channel) to every slice's ``tx_rst_n`` and to the top's own logic.
At the top a transmit reset never comes without ``rst_n``, but a slice's
transmit reset alone is defined for the partition.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n``
     - Everything is reset. Every lane hunts, completes a restart and sends
       idle codewords until it enters RUN. All registers take their reset
       values, and the configuration port accepts nothing until the top leaves
       reset. A lane whose recovered clock has not run since the reset stays
       in reset as its transmit side sees it, so its counters, ``EVENTS``, log
       and ``EVENT_k`` stay 0.
   * - PHY receive reset
     - The slice's receive side is reset (lock, pipeline, codeword number).
       The write pointer, the marks and the restart acknowledge are not reset.
       The transmit side sees the reset after its synchronizer and two more
       flip-flops, stops using the synchronized pointer and the marks, and
       restarts. The lane leaves its pair and sends idle codewords. Registers,
       counters and the log keep their values, and register accesses complete
       normally. The log takes no record while the transmit side sees the
       reset, and drops a record whose request it has not taken by then. No
       framing-lost event is reported.
   * - transmit reset of a slice alone
     - The slice's transmit side is reset with its registers, counters and
       log. The restart state machine wakes in FLUSH with its request raised,
       so the receive side clears the write pointer and stops writing. The
       receive side keeps its lock. ``tx_data`` is 0 and no port transfer is
       accepted. A record that the log's handshake took before the reset can
       still be logged once after it, when the receive side is out of reset.

The receive reset reaches the transmit side through ``rtmr_reset_sync``
(asynchronous assertion) followed by two plain ``tx_clk`` flip-flops, so no
transmit logic sees an asynchronous edge. The end of the reset is taken from
the receive side's own reset synchronizer, which releases at the second
``rx_clk`` edge after ``rx_rst_n`` rises. That release crosses back through a
two-stage synchronizer and the same two flip-flops, so the transmit side sees
the reset end at the earliest at the 4th ``tx_clk`` edge after that ``rx_clk``
edge. While the PHY stops its recovered clock no receive flip-flop changes, and
the transmit side keeps seeing the reset even after ``rx_rst_n`` has been
released. The first ``rx_clk`` edge after the release clears the lock and the
log's request, one receive cycle before the receive side leaves reset, so both
have crossed before the transmit side sees the reset end. Only the restart
handshake clears the write pointer and the marks, and it completes once the
clock runs again.

The receive-side controls (``correct_en``, ``confirm_count``, ``loss_limit``)
live in transmit-domain registers. Their six bits reach the receive side as
levels through one ``rtmr_sync``, so the receive side takes their current
values when it leaves reset. ``correct_en`` is read once per codeword, and
``confirm_count`` and ``loss_limit`` at every alignment word.

Clocks, resets and scan
=======================

.. list-table::
   :header-rows: 1
   :widths: 28 20 10 10 32

   * - Clock
     - Source
     - func
     - shift
     - Reaches
   * - ``a_rx_clk_LN``, ``b_rx_clk_LN``
     - PHY recovered clock, one per slice
     - 1.0 GHz
     - 100 MHz
     - that slice's receive side
   * - ``tx_clk``
     - retimer PLL, north edge
     - 1.0 GHz
     - 100 MHz
     - every slice's transmit side and all top logic

The nine clocks are mutually asynchronous. In a slice they are ``rx_clk`` and
``tx_clk``. Every crossing goes through ``rtmr_sync``, ``rtmr_reset_sync`` or a
handshake whose data is held stable while it is sampled. Each crossing is
bounded by ``set_max_delay`` of 1.0 ns with ``-ignore_clock_latency`` and has
no hold check. No clock groups are used.

Every flip-flop has a synchronous reset or none, so each one maps to a scan
flip-flop. Only the reset synchronizers use an asynchronous reset, and
``test_mode`` selects the reset pin around them. Clock gates are ICG cells
behind ``rtmr_clock_gate``, with the test enable on ``scan_en``. A slice has
``LOG_DEPTH`` + 8 of them (40 at the depth of 32): one per log entry, one
for each of the log's two record registers and one for each of the six
counters. In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both
are 1 and every clock runs at 100 MHz from its own port.

Chains stay inside one clock domain. A slice has a receive chain
(``scan_in[0]``, ``scan_out[0]``) and a transmit chain (``scan_in[1]``,
``scan_out[1]``). The top has 12 chains. Chain k (0 to 7) is slice k's receive
chain. Chain 8+p is the transmit chain of slice 2p followed by that of slice
2p+1, with the flip-flops of pair channel p and a share of the north band's.
``scan_out`` is tied to 0 in the RTL and the flow stitches the chains.

Clock trees
-----------

The skew of a slice clock is the spread of the rising-edge arrivals at its
flip-flop clock pins, each taken midway between early and late arrival, one
corner at a time. It must not exceed 30 ps at the slow or the fast corner.
Setup does not bind, because the logic is synthesized for 800 ps and the
period leaves 170 ps beyond the 30 ps setup uncertainty. Hold does: at the
fast corner a direct flop-to-flop hop, as in the scan chains and the
synchronizers, has 36 ps from clock to output against a 5 ps hold time and the
8 ps hold uncertainty, so the capturing clock may be 23 ps late before a delay
cell is needed. Port budgets count from the mean register arrival, and the
registers on port paths must lie within 30 ps of it, which a spread of 30 ps
meets.

The register files are clocked ahead of their flip-flops on purpose, to cover
the 55 ps input hold of their typical-only view with its 10% derate. Each
register file clock pin gets its own branch from the root of the flop tree,
one level shorter than the path to its nearest flip-flop, and must arrive
between 0 and 55 ps ahead of the flip-flops' mean. A larger lead only takes
setup time from its inputs, which have more than 140 ps to spare. Against
clocking them with their flip-flops this removed every hold buffer at their
inputs and 220 hold buffers in all, and gave their read paths 24 to 46 ps more
slack. The clock gates sit on a tree of their own for large sinks, balanced
against the flip-flops' tree. ``make check-clock-skew`` prints both figures.

The trees are built for the wire they are routed on. A slice leaf spans at
most 25 um, so that no leaf wire runs round the correction buffer, and the
top's transmit tree is built for M7 and routed on M6 and M7 only. Both levels
route their clocks without a non-default rule, which the middle of the slice
has no room for. A top flip-flop that the builder leaves on an inner net of the
tree gets a leaf buffer of its own.

The builder's tree is corrected in four places before timing repair. Each
gated log entry's flip-flops are kept within one leaf's reach of their clock
gate at placement, so no gate needs a far-sink copy. The receive sinks at the
south edge below the correction buffer get a branch balanced with the rest of
the tree. Each branch buffer above leaf buffers stands at the centre of its
leaf buffers, since the builder may leave it tens of micrometres away. A
first-level buffer whose branches lie on both sides of the root keeps those
on its own side, and a copy one size smaller, fed from the root and placed
among the others, takes them. Changes of the tree are judged at the clock
tree stage with global-route parasitics, which read the routed skew more
closely than placement estimates do.

Performance
===========

Data latency
------------

The data latency of a payload byte runs from the ``rx_clk`` edge at which its
word is at the ``rx_data`` pin to the ``tx_clk`` edge at which it is at the
``tx_data`` pin, in 1.0 ns cycles, less the elastic buffer's fill. The fill is
the word's residence in the buffer, O x 32/29 cycles, where O is the occupancy
in words, because 29 of every 32 output words carry payload. The bound is 60
cycles.

The latency is measured by the workload run of the slice testbench and the
latency run of the top testbench. Both run the receive and transmit clocks at
the same period with compensation off, so every output byte is one input byte.
O is read from ``STATUS.occupancy`` after at least 4 codewords in RUN (the
slice testbench averages reads at all 32 phases of a codeword). The largest
figure over every byte of every lane is printed as ``latency_cycles``.

Throughput
----------

Each slice sustains one 40-bit word a cycle, which is 40 Gb/s per lane and
320 Gb/s for the engine. Of that, 145 of every 160 bytes are payload. The
workload run of each testbench measures throughput at the ``tx_data`` pins with
``tx_clk`` at exactly 1.0 GHz. It counts 40 bits for every output word of a
non-idle codeword, divides by the window's time, and prints the sum over its
lanes (one or eight) as ``throughput_gbps``. An idle codeword inside the window
means that a lane fell behind.

Floorplan
=========

Die and slice sizes
-------------------

The slice is sized at 54% utilization, counting cells and macros, so its area
is

  A = (A_cells + A_macros) / 0.54

The PHY pitch on both side edges sets a die outline of height H = 1.5 W. From
north to south the die holds a band of height N for the top's logic, the eight
slice rows with a 6 um pair channel inside each pair and 2 um between adjacent
pairs, and a 2 um margin. A 5 um strip along each side edge holds one buffer
per PHY pin, with its own taps. With slice height h and width w = A/h,

  H = N + 8h + 4 x 6 + 3 x 2 + 2 = 8h + N + 32

  W = w + 2 x 5 = A/h + 10

H = 1.5 W then gives 8h^2 + (N + 17)h - 1.5A = 0. The floorplan script solves
the same equation with one empty row at the north and south edges of the
slice core, rounds h up to whole pairs of 0.27 um rows and takes w from
H = 1.5 W.

The synthesized slice at ``LOG_DEPTH`` 32 has 2,903 um2 of cells after scan
insertion and 438 um2 of macros (8.36 x 28.0 um for ``fakeregfile_64x64``
and 6.08 x 16.8 um for each ``fakeregfile_32x46``), 3,341 um2 together. The
first estimate was 3,940 um2.

=============== ================== ===================== ===================
Quantity        First estimate     Synthesized slice     On the row grid
=============== ================== ===================== ===================
band N          12 um              8 um                  8 um
slice area A    7,296 um2          6,188 um2             6,336 um2 (53.6%)
slice height h  35.2 um            32.54 um              32.94 um (122 rows)
slice width w   207.2 um           190.17 um             192.35 um
die width W     217.2 um           200.17 um             202.35 um
die height H    325.8 um           300.32 um             303.52 um
=============== ================== ===================== ===================

The utilization in the last column is that of the slice core, which excludes
the two empty rows. The die is 61,416 um2 with an aspect of 1.500, and the
slice 6,336 um2, inside the specification's outline goals of 63,100 um2 and
6,430 um2.

The slice must hold the 28 um correction buffer and, beside it, a band for the
nets that pass it. In the trial placement 98 nets run past the buffer, the
buffer's write port and the checker's results (133 when the decoder also
stands west of it). M4 gives 20.8 horizontal tracks per um and M2 27.8, and
with about half of M2 taken by cell pins and rails the band carries about 35
nets per um. The 98 nets need 2.8 um, so the slice must be at least
28.0 + 2.8 + 0.27 = 31.1 um tall, counting the empty row at the outer edge,
which wires may cross. If a later synthesis gives a shorter slice, the
floorplan is revisited before any later stage.

The band N is sized from the measured top. The configuration decoder, status
aggregation and the transmit reset synchronizer synthesize to 1,799 cells and
227 um2. With 15% for buffers and repair, at 54%, they need 484 um2, or
2.5 um of rows across the die. The band is 8 um, which leaves room for the
transmit clock root, the north pins' buffers and the hold buffers of the
register path. It also keeps the slice core at 60 row pairs with 24 um2
(0.7%) of cell area in hand. The next row pair would take the slice past its
area goal, and at N = 6 um there would be no cell area in hand. Each pair channel holds an arbiter and a hop
stage, about 950 cells and 120 um2, which need 1.2 um of rows at 54%. The
channels stay 6 um wide for the arbiter loop's wires, the transmit clock
buffers and the hold buffers on the register path.

Top level
---------

The north band holds the configuration decoder, status aggregation, the
transmit clock root and the transmit reset synchronizer. Below it stand pair 0
(rows 0 and 1 with channel 0 between them), then pairs 1, 2 and 3, each 2 um
below the one before, and the south margin.

Pair channel p holds ``u_comp_arb_p``, the register path's hop stage, a
register stage for the two slices' status outputs, the transmit reset pipeline
stage and the transmit clock buffers. The top routes signals on M1 to M7 and
crosses the slices only on M6 and M7. The register path, the status and the
transmit clock spine run on M7 down the middle of the die, with their buffers
and hop stages in the channels.

Inside a slice
--------------

The data flows west to east. The receive pins spread over the whole receive
edge on M4, 16 tracks (0.768 um) apart, with ``rx_clk`` at the middle. The
pitch is the widest whole number of M4 tracks that fits the 42 pins into the
core height, so every pin leaves room for the routes into the core. The
alignment and syndrome units sit at the pins. Their synthesized area
(395 um2) at 54% utilization over the core height sets the width of this
front end, 22.6 um, and the correction buffer stands east of it, against the
pair edge, with its pins facing east. The buffer thus lies between the checker
and the corrector in data-flow order. The placer keeps the alignment unit
west of the buffer and puts the checker's result registers (CRC and
syndromes) east of it, beside the decoder that reads them. Only the buffer's write port and the
checker's results pass it, in the band between the macro and the outer edge.
The two elastic buffer banks stand against the outer edge near the middle of
the slice and face each other across the transmit realign logic, with their
pin edges about 20 um apart. The encoder and the output registers fill the
east third. The registers, the log and the compensation client sit near the
pair edge.

.. list-table::
   :header-rows: 1
   :widths: 24 24 14 12 26

   * - Macro
     - Use
     - Orientation
     - Pin edge
     - Place in the slice
   * - ``fakeregfile_64x64``
     - correction buffer
     - MY
     - east
     - pair edge, east of the front end
   * - ``fakeregfile_32x46``
     - elastic buffer, even words
     - MY
     - east
     - outer edge, west of the middle
   * - ``fakeregfile_32x46``
     - elastic buffer, odd words
     - R0
     - west
     - outer edge, east of the middle

The kit's macros have all their signal pins on their west edge in R0, which is
why the orientations differ. Each macro has a 1 um placement halo on the sides
that face cells and none on the slice edges.

Pin sides
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Slice edge
     - Pins
   * - west, receive
     - ``rx_clk`` and ``rx_rst_n`` at the middle, ``rx_data[39:0]``
       spread over the edge, on M4
   * - east, transmit
     - ``tx_data[39:0]``, on M4
   * - south, pair
     - ``tx_clk`` and ``tx_rst_n`` at the middle, ``comp_*``, ``reg_*``,
       ``stat_*``, ``scan_en``, ``test_mode``, ``scan_in[1:0]``,
       ``scan_out[1:0]``, on M5
   * - north, outer
     - none

The placed orientations in section Lanes turn these into the die's sides.
Each slice's PHY pins stand in its own row. The receive clock enters each slice
from its side strip, and ``tx_clk`` from the spine at the middle of the pair
edge.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Die edge
     - Ports
   * - west
     - side A PHYs: ``a_rx_clk_LN``, ``a_rx_rst_n_LN``, ``a_rx_data_LN``,
       ``a_tx_data_LN``
   * - east
     - side B PHYs: ``b_rx_clk_LN``, ``b_rx_rst_n_LN``, ``b_rx_data_LN``,
       ``b_tx_data_LN``
   * - north
     - ``cfg_*`` in the middle, ``tx_clk``, ``rst_n``, ``stat_irq``,
       ``stat_lane_up[7:0]``
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``

The die's pins are on M4 on the west and east edges and on M5 on the north and
south edges.

Spare cells
-----------

Both levels carry spare cells for fixes made in the metal layers alone. A fix
of that kind can only use cells that are already placed, so the spares stand
in clusters inside the logic that such a fix would change, on the clocks of
that logic, and each patched net stays about as short as its neighbours. The
spares make about 1% of each level's cells.

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 16

   * - Level
     - Region
     - Units
     - Clusters
   * - slice
     - receive front end
     - ``u_rx_align``, ``u_rx_check``
     - 3
   * - slice
     - corrector
     - ``u_rx_decode``, ``u_rx_correct``
     - 4
   * - slice
     - correction log
     - ``u_corr_log``
     - 4
   * - slice
     - elastic buffer, write side
     - ``u_eb_ctrl`` on ``rx_clk``
     - 2
   * - slice
     - elastic buffer, read side
     - ``u_eb_ctrl`` on ``tx_clk``, ``u_comp_client``
     - 2
   * - slice
     - realignment and encoder
     - ``u_tx_realign``, ``u_tx_encode``
     - 5
   * - slice
     - register path
     - ``u_slice_regs``
     - 2
   * - top
     - configuration decoder
     - ``u_cfg_decoder``
     - 1
   * - top
     - register path
     - ``u_reg_hop_0`` to ``u_reg_hop_3``
     - 4
   * - top
     - compensation arbiter p
     - ``u_comp_arb_p``, one region each
     - 1
   * - top
     - status
     - ``u_status``
     - 1

A region gets one to five clusters, more where its units are larger, at
about one cluster for each 1,000 synthesized cells. The corrector, at 5,200
cells, has four. Every cluster holds the same mix, with its own tie cells. The
flip-flops are of the two kinds in the netlist, one of each for every clock
whose registers lie in the region, so the correction log's clusters, whose
unit also holds the receive side's codeword record, have both. The scan
flip-flop serves a new register. The flip-flop with asynchronous set and reset
serves a fix in a reset synchronizer, the only registers of that kind.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Kind
     - Cell
     - Inputs
   * - two-input NAND
     - ``NAND2x1_ASAP7_75t_R``
     - tied low
   * - two-input NOR
     - ``NOR2x1_ASAP7_75t_R``
     - tied low
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - tied low
   * - AOI
     - ``AOI21x1_ASAP7_75t_R``
     - tied low
   * - OAI
     - ``OAI21x1_ASAP7_75t_R``
     - tied low
   * - 2:1 mux
     - ``AO22x1_ASAP7_75t_R``
     - tied low
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - tied low
   * - scan flip-flop
     - ``SDFHx1_ASAP7_75t_R``
     - ``D``, ``SI`` and ``SE`` tied low, clock on the region's clock
   * - reset flip-flop
     - ``DFFASRHQNx1_ASAP7_75t_R``
     - ``D`` tied low, ``SETN`` and ``RESETN`` tied high, clock on the
       region's clock

The kit has no 2:1 multiplexer, so ``AO22x1`` serves as one, with the
cluster's inverter driving the select's complement. The slice has 22 clusters
with 206 spares, and the top 10 clusters with 90, each level with two tie
cells a cluster besides.

The regions are found on the globally placed database from the flip-flops of
each region's units. A region's flip-flops are grouped around as many centres
as it has clusters, and each cluster is placed on the free sites nearest the
flip-flop closest to its centre, so a cluster never lands between two groups of
logic. Spares keep 4 um from every register file in the slice, which covers the
1 um halo and the 3 um hold room, a strip along each register file's pin edge
that global placement fills to at most 40% so that buffers on the register
file inputs find sites. At the top they stay out of the slices' halos. They are
added after the chains are stitched, so no chain holds them. Their clock pins
are on their clock before the tree is built, so each spare flip-flop gets a
leaf like any register. Every spare is placed FIRM, which no repair or
legalization moves. The gates and ties are dont_touch. The flip-flops are not,
because the tree builder must reconnect their clock pins. ``make
check-spares`` holds every database after global placement to the placement
and cells recorded when the spares were added (``build/LEVEL/spares.txt``).

From revision 3 the slice is also laid out so that a fix in metal alone keeps
the masks from V3 up. Revision 2 showed the two places where that failed: an
unread input had nothing below its M5 pin, so its connection took V3, M4 and
V4, and three tie nets whose spare inputs were taken lost an M4 jog when they
were routed again. Four provisions follow.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Provision
     - Layout
   * - port spares
     - Each input that the slice does not read (``reg_req_wdata[7]`` and
       ``reg_req_wdata[31:11]``, 22 bits) runs from its pin to the input of
       a spare ``BUFx2_ASAP7_75t_R`` beside the register path's clusters,
       whose output is left open. A fix takes the bit from the buffer's
       output in M1 to M3. The buffers are spares like the others, dont_touch
       and placed FIRM, and the spare table lists them.
   * - revision tie block
     - ``ID`` bits 15:0 come from ``u_slice_regs.u_revision``, one
       ``TIEHIx1_ASAP7_75t_R`` and one ``TIELOx1_ASAP7_75t_R`` for each bit,
       side by side, with the bit's net on the cell that its value names and
       the other output open. The 32 cells are dont_touch and placed beside
       the register read logic, so a new revision moves one connection a bit,
       in M1 and V1 (M2 at most).
   * - low nets
     - The spares' tie nets, every net between spare cells and the tie
       block's bit nets are routed on M1 to M3 only, so a fix that takes a
       spare input or moves a bit reroutes nothing above V2.
   * - free outputs
     - The open output pin of each port spare and of the tie block has an M2
       obstruction of its own size while the level is routed, which the
       final stage removes. Other nets' M2 wires then pass beside the pin and
       not over it, so a fix can reach it on M1 and M2. The spare gates and
       flip-flops have none, because their tie net crosses the cell on M2.

A fix in metal alone is written as a patch of spare cells and connections
(``eco/``), applied to the routed database, and its changed nets are routed
with every other wire held. Its sign-off configuration holds the start
database with a ``[frozen]`` table that keeps V3, M4, V4 and M5.

Power grid and IR drop
======================

A slice has M1 and M2 rails on its rows and M5 straps over its whole area,
joined to the macros' M4 supply pins. The M5 straps are the slice's supply
pins.

The top has M1 and M2 rails in the channels, the north band, the south margin
and the side strips, lifted by M5 straps that stop at the slices' 1 um halo.
One pair of M6 straps (VDD and VSS) runs in the middle of the rows of each
channel, the band and the margin, and three pairs run over each slice at a
sixth, a half and five sixths of its height, where they meet the slice's M5
straps. The gaps between pairs lie wholly in the halos and get no pair. M7
straps run over the whole die and join every M6 pair to the M8 and M9 mesh. A
6 um channel holds at most one net's M8 strap, which is why the channels need
the M7 straps. Above M5 each layer is joined only to its neighbours, so no via
stack leaves a wide M6 landing, and the M6 to M7 arrays are spaced for the V6
rules. The M5 straps end at the halo, so a rail on the very edge of a channel
can get no via from them. Rows on such a rail take no cells between the
strips.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Layer
     - Width (um)
     - Spacing in a pair (um)
     - Pitch of the pairs (um)
   * - M5
     - 0.12
     - 0.072
     - 4.32, both levels
   * - M6
     - 0.288
     - 0.096
     - as placed above
   * - M7
     - 0.544
     - 0.096
     - 10.8
   * - M8, M9
     - 1.6
     - 0.4
     - 10.8

The static IR-drop limit of 2.5% per rail is shared between the levels,
because their drops add. The percentages are of the typical 0.70 V, as
sign-off reads them. A slice may drop 0.8% (5.6 mV) and the top 1.7%
(11.9 mV) from its supply to the slice pins. The slice's own
analysis is fed at the points where the top's M6 pairs cross its M5 straps
(three rows of 45 points a rail), so the drop along the M5 straps is counted at
the slice level. The top's analysis is fed from bumps about 50 um apart on
each rail, each a 16 um pad that lands on every M9 strap of its net beneath
it.

SRAM power is taken from estimates at full rate, 1.5 mW per
``fakeregfile_32x46`` and 2.5 mW per ``fakeregfile_64x64``, which is 5.5 mW
per slice. The kit's Liberty for these macros carries about 5.5 mW each of
placeholder clock and leakage power. The flow and sign-off therefore read
run-time copies with that power removed, and only the estimates are added. The
IR figures are estimates for this reason.

Timing budgets
==============

Setup is closed at SS, 0.63 V, 100 C, with 5% OCV derates. Hold is closed at SS
and at FF. The clock uncertainty is 30 ps for setup and 8 ps for hold. At most
28% of the cells may be SLVT.

Port budgets count from the mean clock arrival at the registers behind the
port. Every top port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.
``scan_en`` and ``test_mode`` are constant in each mode.

.. list-table::
   :header-rows: 1
   :widths: 40 18 26 16

   * - Top ports
     - Clock
     - Budget
     - Mode
   * - ``a_rx_data_LN``, ``b_rx_data_LN``
     - own receive clock
     - input 350 ps
     - func
   * - ``a_tx_data_LN``, ``b_tx_data_LN``
     - ``tx_clk``
     - output 400 ps
     - func
   * - ``cfg_in_*``, ``cfg_out_*``
     - ``tx_clk``
     - 500 ps each way
     - func
   * - ``stat_irq``, ``stat_lane_up``
     - ``tx_clk``
     - output 500 ps
     - func
   * - ``rst_n``, PHY resets
     - none
     - max delay 1.0 ns
     - func
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 2.0 ns each way
     - shift

A slice has one set of budgets, which must close in all eight placed contexts.
For each port the top-level delay outside the slice is measured in every
instance after the top's placement, and the worst of the eight must fit the
budget. The top's clock tree is balanced to the slices' port registers using
the insertion delay in the slice's timing model.

.. list-table::
   :header-rows: 1
   :widths: 56 18 26

   * - Slice ports
     - Clock
     - Budget
   * - ``rx_data``
     - ``rx_clk``
     - input 420 ps
   * - ``tx_data``
     - ``tx_clk``
     - output 470 ps
   * - ``tx_rst_n``, ``reg_req_*``, ``comp_dec_*``, ``comp_rsp_*``
     - ``tx_clk``
     - input 400 ps
   * - ``reg_rsp_*``, ``comp_req_*``, ``comp_err``, ``comp_active``,
       ``stat_*``
     - ``tx_clk``
     - output 500 ps
   * - ``rx_rst_n``
     - none
     - max delay 1.0 ns
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 2.0 ns each way, shift

Every slice input also keeps 40 ps of hold outside the slice (input delay
-min 40 ps). The delay cells for it sit in the top's side strips and pair
channels, which have room for them, and not in the slice's pin fields, where
they crowded the first routes. The top's hold analysis at the slice pins
enforces it through the slice's timing views.

In func the scan ports are still timed at 1 GHz, because the scan-input
checks of the kit's scan flip-flops carry no condition on ``scan_en``. There
they keep 400 ps in and 500 ps out at the slice and 200 ps each way at the
top.

At the top, the PHY budgets count from the registers inside the slices. Each
slice view comes with the mean early and late clock insertion of its
registers, and the top SDC references each PHY bus to its slice's clock pin
plus that insertion. On the flat netlist the registers are visible and the
same budgets count from them directly, so the top and the flat analysis time
the same paths.

The PHY budgets add 70 ps to the die's for the side strip's buffer and wire.
The pair-facing ports connect to registers in the adjacent channel. After the
30 ps setup uncertainty their budgets leave the slice 570 ps inside for an
input and 470 ps for an output.

Port budgets count from the register nearest the mean clock arrival, which
sign-off finds at each corner in a session of its own. The flow loads both
corners in one session, where that rule would give one register for both, so
the flow counts each budget from sign-off's register of one corner and moves
it by that register's offset from the other corner's, in whichever direction
tightens the check. At the top the transmit clock's budgets also keep to the
reference of flat timing, the mean over the top's and the slices' registers,
which the slice views' insertion and flop counts give. The flow then repairs
hold at global route with a margin of 10 ps at both levels. A last stage on the
routed database patches every setup miss, and every endpoint whose hold slack
is below 8 ps in the slice or 10 ps at the top, with buffers that are placed
and routed incrementally. The slice keeps 5 ps of hold in sign-off because
flat timing reads hold inside a slice up to 6 ps worse than the slice alone.

Test plan
=========

There are two self-checking testbenches. The slice testbench drives one
``rtmr_slice`` and plays a solo arbiter that answers every request itself. The
top testbench drives ``rtmr_top`` with all eight slices where they stand, the
real arbiters and both lanes of every pair. Every run compares each lane's
output with the reference model. The payload with SKP symbols removed must
match the input, every output codeword must be well formed, and in the top
testbench the two lanes of a paired pair must adjust identically. A run is
selected with ``+test=NAME``. The run ``run_lost`` came with revision 2, and
every later revision keeps it.

.. list-table:: Slice testbench
   :header-rows: 1
   :widths: 16 66 18

   * - Run
     - Content
     - Findings
   * - workload
     - Traffic with ordered sets at equal clock periods, compensation off.
       Gives the slice's throughput and latency figures.
     -
   * - errors
     - A corrected symbol at every index, uncorrectable codewords and CRC
       errors, ``correct_en`` switched off and on, and alignment misses below
       the loss limit. The log is filled until an entry is dropped, then
       drained, and the counters and events are checked.
     - R8
   * - ppm_fast, ppm_slow
     - Receive clock 5,200 ppm fast with sets of 8 SKP, and 5,200 ppm slow with
       sets of 16 SKP. The occupancy must stay between 9 and 59 words.
     - R2
   * - offsets
     - Target 25, realignment offset through all 145 values, and a delete of
       4 at every byte offset, with the SKP counters checked against the
       adjustments made.
     - R3, R4
   * - poison
     - Poisoned codewords alone and hiding a run, runs from byte 144 and 142
       into a poisoned codeword for insert and delete, and inserts and deletes
       at the fixed place.
     - S4
   * - resets
     - Receive reset alone in mid-traffic, with status reads in every cycle
       around it, with the recovered clock stopped and with ``test_mode`` at
       1, and a transmit reset alone with requests and decisions offered
       during it. A receive side unclocked and in reset from power-up must
       leave every register at its reset value after a transmit reset. Sixty
       PHY resets with ``rx_clk`` stopped, released 5 to 55 ps before a
       ``tx_clk`` edge with the first receive edge 0.55 to 1.27 ns later,
       must report no framing loss and ``STATUS.locked`` 0.
     - R5, R6, S2
   * - framing
     - Alignment misses below the limit, a slip and a loss of framing, and
       re-acquisition.
     - R7
   * - limits
     - Buffer limits, and from revision 4 a received idle codeword as RUN
       begins, one between data codewords with the occupancy settled near 32,
       and two in a row. Every byte of the codeword before and the 145 IDLE
       bytes must reach ``tx_data`` in order, with the lane in RUN.
     -
   * - registers
     - Reset values, every access type, and every case where requests meet in
       a slice, including the full log, a restart by register and a lane held
       disabled, with target and control writes and restarts placed to the
       cycle around compensation requests and decisions. ``STATUS`` is read in
       each access cycle around a ``CTRL`` restart write and must give
       occupancy 0 from the next one.
     - R6, R8
   * - restart_request
     - A restart cause (``CTRL.restart``, ``lane_enable`` cleared, receive
       reset) in the cycle that queues a compensation request. No request may
       reach the pins once ``comp_active`` is 0.
     -
   * - run_lost
     - From revision 2. The lane leaves RUN by each restart cause but the
       transmit reset, with ``EVENTS`` read around the cycle in which
       ``STATUS.running`` first reads 0. Clears of ``run_lost`` in the cycle
       of its set and alone, a write that must leave it, reads across a
       transmit reset in RUN, and ``ID``.
     -

.. list-table:: Top testbench
   :header-rows: 1
   :widths: 16 66 18

   * - Run
     - Content
     - Findings
   * - workload
     - Eight lanes under independent spread clocks, random single-symbol
       errors and log readout. Gives the throughput figure and the activity
       for power.
     - R8
   * - latency
     - Equal clock periods, compensation off. Gives the latency figure.
     -
   * - skp_range
     - Shortest sets (8 SKP) at +5,200 ppm and longest (16 SKP) at
       -5,200 ppm. ``EB_TARGET`` 16 and 48 written with ``COMP_CTRL`` 0x158
       must hold 25, 41 and band 3, and each pair must keep RUN for 60,000
       cycles under 5,000 ppm of spread on the recovered clocks or on
       ``tx_clk``, within 16 words of its target.
     - R2
   * - offsets
     - Realignment offset through all 145 values, and a delete of 4 at every
       byte offset.
     - R3, R4
   * - pair_skew
     - One lane locking late, and lanes skewed inside the window. Four
       pairs at register reset values, each second lane entering RUN a
       codeword after the first and about 20 words fuller, must adjust every
       ordered set alike from their join over 8,000 cycles with nothing
       written, with ``UNPAIRED_p`` 0 and no event. The same pairs then stay
       alike across a broadcast of the target that every slice holds and a
       write of slice 2p's own target. Given target 41 one slice at a time,
       each pair must adjust its first ordered set after the first write
       apart, join again after the second and adjust alike, every lane
       within 2b + 10 words of its own target.
     - R1, S3, V1, V2, V3
   * - poison
     - An uncorrectable codeword carrying the ordered set on one lane. An
       uncorrectable codeword without an ordered set on one lane, checking
       both lanes' byte counts and that the pair stays. A run from payload
       byte 144 with the next codeword uncorrectable on one lane, for insert
       and delete. The cases C1 to C4 given in the pair protocol model check,
       section Bench cases.
     - R1, S1, S4, C1 to C4
   * - rx_reset
     - Each PHY reset alone in mid-traffic at several phases against
       ``tx_clk``, one with the recovered clock stopped. Register writes,
       reads and broadcasts during the reset, and an access in the first
       cycle after it. Twelve PHY resets of one lane under spread clocks at
       the ends of the target range, during which its partner must keep
       RUN. A write of ``EB_TARGET`` from 41 to 25, and from 25 to 41, to one
       slice of each joined pair under 5,000 ppm of spread on the recovered
       clocks or on ``tx_clk``, after which the partner must keep RUN within
       2b + 10 words of its own target, and its mean occupancy over one
       spread period must lie within 2b + 7 of it. Each pair is compared
       from its join up to the write.
     - R5, R6, S2
   * - reset
     - ``rst_n`` in mid-traffic during a write packet, and a packet presented
       from the first cycle after it. A PHY reset with its recovered clock
       stopped 10 to 14 cycles after a codeword, followed by ``rst_n``, and a
       lane unclocked from power-up, must leave the lane's counters, log and
       events and ``stat_irq`` at 0.
     -
   * - framing
     - Loss of framing and re-acquisition, checking both lanes' adjustments
       afterwards.
     - R7
   * - registers
     - Packets and error responses, broadcasts, and every case where requests
       meet. Requests of both lanes in one cycle with errors 10 words apart
       must stay solo, and 2 words apart at band 0 must join the pair.
     - R8
   * - buffer_limits
     - Overflow and underflow restarts.
     -
   * - run_lost
     - From revision 2. ``EVENTS.run_lost`` read through the configuration
       stream after lanes leave RUN by a restart, a disabled lane, a PHY
       reset, loss of framing and a broadcast restart, cleared by single and
       broadcast writes, and 0 after ``rst_n``. The bit raises no status event
       or interrupt.
     -

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Check outside the testbenches
     - Findings
   * - pair protocol model check
     - R1, S1, S3, C1 to C4
   * - crossings check
     - R4, R5, R8, S2
   * - compensation latency check against the cycle table
     - S3
   * - floorplan check on the trial placement
     - R9
   * - trial placement and early global route, with the congestion map
     - R10
   * - IR drop of the slice fed where the top's M6 pairs cross its M5 straps, and of the top
     - R11
   * - slice power, which must show 5.5 mW of macro power
     - R12
   * - placed cell count in the trial placement's run record
     - R13
