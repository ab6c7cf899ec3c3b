============================
Port and Register Interface
============================

Slice ports
===========

``rtmr_slice`` has one parameter, ``LOG_DEPTH`` (8 to 32, default 32), the
number of correction log entries. The edges named are those of the slice's own
frame. Cycles are ``tx_clk`` cycles unless another clock is named. The line
format and the protocols behind these ports are given in the specification.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``rx_clk``
     - in
     - 1
     -
     - recovered receive clock, west edge
   * - ``rx_rst_n``
     - in
     - 1
     - none
     - receive reset, active low, asynchronous (``rst_n`` AND the PHY reset)
   * - ``rx_data``
     - in
     - 40
     - ``rx_clk``
     - received word, bit 0 first on the line
   * - ``tx_clk``
     - in
     - 1
     -
     - transmit clock, middle of the pair edge
   * - ``tx_rst_n``
     - in
     - 1
     - ``tx_clk``
     - transmit reset, active low, synchronous
   * - ``tx_data``
     - out
     - 40
     - ``tx_clk``
     - sent word, east edge
   * - ``reg_req_valid``
     - in
     - 1
     - ``tx_clk``
     - register request, one-cycle pulse
   * - ``reg_req_write``
     - in
     - 1
     - ``tx_clk``
     - 1 for a write, 0 for a read
   * - ``reg_req_addr``
     - in
     - 6
     - ``tx_clk``
     - register word address
   * - ``reg_req_wdata``
     - in
     - 32
     - ``tx_clk``
     - write data
   * - ``reg_rsp_valid``
     - out
     - 1
     - ``tx_clk``
     - response, one-cycle pulse exactly 2 cycles after the request
   * - ``reg_rsp_rdata``
     - out
     - 32
     - ``tx_clk``
     - read data, 0 for a write and 0 while ``reg_rsp_valid`` is 0
   * - ``comp_req_valid``
     - out
     - 1
     - ``tx_clk``
     - compensation request, one-cycle pulse
   * - ``comp_req_poison``
     - out
     - 1
     - ``tx_clk``
     - with the request, 1 for a poison mark and 0 for an OS mark
   * - ``comp_err``
     - out
     - 8
     - ``tx_clk``
     - occupancy minus target in words, two's complement, every cycle
   * - ``comp_active``
     - out
     - 1
     - ``tx_clk``
     - level, the lane is in RUN
   * - ``comp_dec_valid``
     - in
     - 1
     - ``tx_clk``
     - decision, one-cycle pulse
   * - ``comp_dec_adj``
     - in
     - 4
     - ``tx_clk``
     - adjustment, two's complement, -4 to +4, positive for an insert
   * - ``comp_dec_tag``
     - in
     - 2
     - ``tx_clk``
     - tag of the decision
   * - ``comp_rsp_valid``
     - in
     - 1
     - ``tx_clk``
     - response to the oldest request without one, one-cycle pulse
   * - ``comp_rsp_apply``
     - in
     - 1
     - ``tx_clk``
     - 1 to apply the decision with ``comp_rsp_tag``, 0 for no adjustment
   * - ``comp_rsp_tag``
     - in
     - 2
     - ``tx_clk``
     - tag of the decision to apply
   * - ``stat_lane_up``
     - out
     - 1
     - ``tx_clk``
     - level, the lane is in RUN and its receive side is locked, registered
   * - ``stat_event``
     - out
     - 3
     - ``tx_clk``
     - registered one-cycle pulses: bit 0 framing lost, bit 1 uncorrectable
       codeword, bit 2 overflow or underflow
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in ``shift``, selects the raw resets at the reset synchronizers
   * - ``scan_in``
     - in
     - 2
     -
     - chain inputs, bit 0 receive chain, bit 1 transmit chain
   * - ``scan_out``
     - out
     - 2
     -
     - chain outputs, same order

``rx_data`` is ignored while the receive side is in reset. While ``tx_rst_n``
is low the slice ignores ``reg_req_valid``, ``comp_dec_valid`` and
``comp_rsp_valid``, and every transmit-domain output is 0 from the first
``tx_clk`` edge at which ``tx_rst_n`` is low. ``comp_err`` has a meaning only
while ``comp_active`` is 1.

Top ports
=========

LN is the link and lane, one of 00, 01, 10 and 11.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 16 50

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``a_rx_clk_LN``
     - in
     - 1
     -
     - side A recovered clock of slice 4L+N, west edge
   * - ``a_rx_rst_n_LN``
     - in
     - 1
     - none
     - side A PHY reset of slice 4L+N, active low, asynchronous
   * - ``a_rx_data_LN``
     - in
     - 40
     - ``a_rx_clk_LN``
     - data received by slice 4L+N
   * - ``a_tx_data_LN``
     - out
     - 40
     - ``tx_clk``
     - data sent by slice 4L+2+N, west edge
   * - ``b_rx_clk_LN``
     - in
     - 1
     -
     - side B recovered clock of slice 4L+2+N, east edge
   * - ``b_rx_rst_n_LN``
     - in
     - 1
     - none
     - side B PHY reset of slice 4L+2+N, active low, asynchronous
   * - ``b_rx_data_LN``
     - in
     - 40
     - ``b_rx_clk_LN``
     - data received by slice 4L+2+N
   * - ``b_tx_data_LN``
     - out
     - 40
     - ``tx_clk``
     - data sent by slice 4L+N, east edge
   * - ``cfg_in_valid``
     - in
     - 1
     - ``tx_clk``
     - configuration stream in, valid
   * - ``cfg_in_ready``
     - out
     - 1
     - ``tx_clk``
     - configuration stream in, ready, 0 in reset
   * - ``cfg_in_data``
     - in
     - 32
     - ``tx_clk``
     - configuration stream in, data
   * - ``cfg_out_valid``
     - out
     - 1
     - ``tx_clk``
     - response stream out, valid
   * - ``cfg_out_ready``
     - in
     - 1
     - ``tx_clk``
     - response stream out, ready
   * - ``cfg_out_data``
     - out
     - 32
     - ``tx_clk``
     - response stream out, data
   * - ``tx_clk``
     - in
     - 1
     -
     - transmit clock from the retimer PLL, north edge
   * - ``rst_n``
     - in
     - 1
     - none
     - reset of the whole engine, active low, asynchronous
   * - ``stat_irq``
     - out
     - 1
     - ``tx_clk``
     - interrupt, OR of ``EVENT_SUMMARY`` AND ``IRQ_MASK``, registered
   * - ``stat_lane_up``
     - out
     - 8
     - ``tx_clk``
     - bit k is slice k's ``stat_lane_up``, as in ``LANE_UP``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, south edge
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, south edge
   * - ``scan_in``
     - in
     - 12
     -
     - chain inputs, south edge
   * - ``scan_out``
     - out
     - 12
     -
     - chain outputs, south edge

Chain k (0 to 7) is slice k's receive chain, and chain 8+p the transmit
chains of slices 2p and 2p+1 with the flip-flops of pair channel p.

Slice register port
===================

A request is at the slice pins in cycle t. Cycle t+1 is its access cycle. A
read returns the register values of that cycle, so it sees the value before
any update made at the end of it. A write takes effect at the end of the access
cycle. A read of ``LOG_DATA`` removes the entry in the access cycle. The
response is at the pins in cycle t+2. The slice can take a request in every
cycle, but the register path keeps at most one outstanding.

Slice registers
===============

The slice registers exist in four revisions. Revision 1 is carried by
releases 1.0 and 1.1, revision 2 by release 1.2, revision 3 by release 1.3 and
revision 4 by releases 1.4 to 1.6. Revision 2 adds ``EVENTS.run_lost`` (bit 6) and its
own value of ``ID``, and reads ``reg_req_wdata[6]``, which revision 1 ignores.
Revision 3 has revision 2's registers and its own value of ``ID``.

Revision 4 has revision 3's registers with its own value of ``ID``, and
``EB_TARGET`` holds 25 to 41 words. From release 1.4 the top holds
``COMP_CTRL.band`` at 0 to 3. Release 1.6's top joins a pair only when the two
lanes' errors differ by at most 2 x band + 3 words, so a lane that returns
from a restart stays solo until its compensation has brought it there. Apart
from an unpaired event or a lane leaving RUN, a joined pair ends, without an
unpaired event, only where a write of ``EB_TARGET`` or a smaller band takes
the pair's distance past that (specification, section Arbiter rules). A write
of ``EB_TARGET`` to one slice of a joined pair therefore moves its partner
too, by half the step while the pair stays joined, or to within band + 3
words of the pair's mean error once the lanes join again, inside the margin
of the specification's section Operating range. A received idle codeword
reaches
``tx_data`` as 145 payload bytes, where earlier revisions dropped it.
``STATUS.rx_in_reset`` stays 1 until the receive side has left reset, which
takes ``rx_clk`` edges, so a lane whose recovered clock is stopped stays in
reset after its PHY reset is released, and the log, the counters and the
events take nothing from it meanwhile. ``STATUS.occupancy`` reads 0 from the
first cycle of FLUSH. Every other register, every port and the top's other
registers are the same in all four revisions.

Bits that no field names read 0 and ignore writes. Addresses not listed read
0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 20 18 14 40

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x534C0001 in revision 1 (releases 1.0 and 1.1), 0x534C0002 in
       revision 2 (release 1.2), 0x534C0003 in revision 3 (release 1.3),
       0x534C0004 in revision 4 (releases 1.4 to 1.6)
     - bits 31:16 0x534C, bits 15:0 the slice revision
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00000425
     - see below
   * - 0x02
     - ``EB_TARGET``
     - RW
     - 0x00000020
     - bits 5:0 target occupancy in words. A write takes bits 5:0 of the data
       and clamps them to 25 to 41 (a write of 0x41 stores 25).
   * - 0x03
     - ``STATUS``
     - RO
     - follows the hardware
     - see below
   * - 0x04
     - ``EVENTS``
     - W1C, sticky
     - 0
     - see below
   * - 0x05
     - ``CNT_CORRECTED``
     - RO, a write clears
     - 0
     - bits 15:0 corrected codewords, saturating
   * - 0x06
     - ``CNT_UNCORRECTABLE``
     - RO, a write clears
     - 0
     - bits 15:0 uncorrectable codewords, saturating
   * - 0x07
     - ``CNT_SKP_INSERTED``
     - RO, a write clears
     - 0
     - bits 15:0 SKP symbols that the shifter inserted, saturating
   * - 0x08
     - ``CNT_SKP_DELETED``
     - RO, a write clears
     - 0
     - bits 15:0 SKP symbols that the shifter deleted, saturating
   * - 0x09
     - ``CNT_RESTARTS``
     - RO, a write clears
     - 0
     - bits 15:0 restarts begun in FILL or RUN, saturating
   * - 0x0A
     - ``CNT_CODEWORDS``
     - RO, a write clears
     - 0
     - bits 31:0 codewords processed by the receive side, idle ones
       included, wrapping
   * - 0x10
     - ``LOG_STATUS``
     - RO
     - 0
     - bits 5:0 entries held
   * - 0x11
     - ``LOG_DATA``
     - RO, a read pops
     - 0
     - see below

A write to a counter clears it whatever the data. Saturating counters stop at
0xFFFF. ``CNT_SKP_INSERTED`` and ``CNT_SKP_DELETED`` count an adjustment when
the shifter makes it, so words that a later restart drops stay counted. At a
fixed place the count is the net of the codeword's own decision and any
remainder, after the clip. A remainder that a restart drops is not counted.

.. list-table:: CTRL
   :header-rows: 1
   :widths: 10 18 10 62

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - ``lane_enable``
     - 1
     - 0 starts a restart and holds the lane in FLUSH, sending idle codewords
   * - 1
     - ``restart``
     - 0
     - writing 1 starts a restart, reads 0
   * - 2
     - ``correct_en``
     - 1
     - receive side, 0 makes every codeword with a non-zero syndrome
       uncorrectable
   * - 5:4
     - ``confirm_count``
     - 2
     - receive side, CONFIRM_COUNT, 0 acts as 1 and reads 0
   * - 10:8
     - ``loss_limit``
     - 4
     - receive side, LOSS_LIMIT, 0 acts as 1 and reads 0

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 18 72

   * - Bits
     - Field
     - Function
   * - 0
     - ``rx_in_reset``
     - the receive side is in reset, as seen on the transmit side
   * - 1
     - ``locked``
     - the receive side is LOCKED, 0 while ``rx_in_reset`` is 1
   * - 2
     - ``running``
     - the lane is in RUN
   * - 3
     - ``restarting``
     - the lane is in FLUSH, CLEAR or FILL
   * - 14:8
     - ``occupancy``
     - elastic buffer occupancy in words, 0 to 64, and 0 in every cycle of
       FLUSH and CLEAR (from the access cycle after a ``CTRL.restart``
       write)

.. list-table:: EVENTS
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Field
     - Set by
   * - 0
     - ``framing_lost``
     - loss of framing (not by a receive reset)
   * - 1
     - ``uncorrectable``
     - an uncorrectable codeword
   * - 2
     - ``overflow``
     - an overflow restart
   * - 3
     - ``underflow``
     - an underflow restart
   * - 4
     - ``corrected``
     - a corrected codeword
   * - 5
     - ``log_overflow``
     - a corrected codeword that found the log full
   * - 6
     - ``run_lost``
     - the lane leaving RUN, from revision 2 (reads 0 in revision 1)

A write to ``EVENTS`` clears each bit whose data bit is 1 at the end of its
access cycle and leaves each bit whose data bit is 0, so 0x40 clears
``run_lost`` alone and 0x3F leaves it. A hardware set in the access cycle of
the clear wins, and the bit then reads 1 from the next cycle. Revision 1
ignores data bit 6.

``run_lost`` is set when ``STATUS.running`` reads 1 in one access cycle and 0
in the next. Every restart cause that the specification gives in section
Restart, other than the transmit reset, sets it when it ends RUN: an overflow
or underflow restart, ``CTRL.restart`` written 1, ``CTRL.lane_enable``
written 0, loss of framing and a receive reset on ``rx_rst_n``. A full buffer
on the receive side counts as an overflow. If access cycle k is the first in
which ``STATUS.running`` reads 0, ``run_lost`` reads 1 from access cycle k+1
until it is cleared, and a read of ``EVENTS`` in cycle k still returns the old
bit 6. A cause that comes while the lane is out of RUN sets nothing.

``tx_rst_n`` never sets ``run_lost``. The transmit reset clears it with the
rest of ``EVENTS``, and it reads 0 after the reset ends even if the lane was
in RUN when the reset came. It is set again only when the lane next enters
RUN and leaves it. ``run_lost`` has no ``stat_event`` pulse, so it has no bit
in the top's ``EVENT_k`` and does not reach ``stat_irq``.

.. list-table:: LOG_DATA
   :header-rows: 1
   :widths: 10 22 68

   * - Bits
     - Field
     - Function
   * - 31
     - ``valid``
     - 1 when an entry is returned, the whole register reads 0 when the log
       is empty
   * - 30:16
     - ``codeword``
     - codeword number
   * - 15:8
     - ``symbol``
     - symbol index of the corrected symbol (154 to 0)
   * - 7:0
     - ``value``
     - error value e that was XORed into the symbol

Only corrected codewords make log entries, at most one per codeword. The log
holds ``LOG_DEPTH`` entries and returns them oldest first. A read of
``LOG_DATA`` returns the oldest entry and removes it.

Top registers
=============

The top's registers are addressed with target 0xF, and all 8 address bits are
decoded. Bits and addresses not listed read 0 and ignore writes. A request is
served in the cycle in which it reaches the top's registers and answered in
the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 12 40

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x52544D52
     - identification
   * - 0x01
     - ``COMP_CTRL``
     - RW
     - 0x00000118
     - bits 3:0 ``window`` W in cycles (0 is stored, reads 0 and acts as 1),
       bits 6:4 ``band`` in words, 0 to 3 (a write of 4 to 7 stores 3), bit 8
       ``enable`` (0 forces adj = 0)
   * - 0x02
     - ``EVENT_SUMMARY``
     - RO
     - 0
     - bit k (0 to 7) is the OR of ``EVENT_k``, bit 8+p is 1 while
       ``UNPAIRED_p`` is non-zero
   * - 0x03
     - ``IRQ_MASK``
     - RW
     - 0
     - bits 11:0, same layout as ``EVENT_SUMMARY``
   * - 0x04
     - ``LANE_UP``
     - RO
     - 0
     - bit k is slice k's ``stat_lane_up``
   * - 0x08 to 0x0F
     - ``EVENT_k``
     - W1C, sticky
     - 0
     - slice k = address - 8: bit 0 framing lost, bit 1 uncorrectable
       codeword, bit 2 overflow or underflow
   * - 0x10 to 0x13
     - ``UNPAIRED_p``
     - RO, a write clears
     - 0
     - pair p = address - 0x10: bits 15:0 unpaired events, saturating

``stat_irq`` is the OR of ``EVENT_SUMMARY`` AND ``IRQ_MASK``, registered, so
it follows a change of either one cycle later.

Configuration packets
=====================

Packets arrive on ``cfg_in`` and responses leave on ``cfg_out``. Both are
32-bit valid/ready streams on ``tx_clk``. A word moves in a cycle in which
valid and ready are both 1. ``cfg_out_valid`` and ``cfg_out_data`` hold until
the word is taken. ``cfg_in_ready`` is 0 in the cycle after every word taken,
so at most one word is taken every two cycles, and it can be 0 in any other
cycle.

============ =========== ============================================================
Header bits  Field       Values
============ =========== ============================================================
31:28        op          0x1 write, 0x2 read, 0x5 write and 0x6 read at a fixed address
27:24        target      0 to 7 slice, 0x8 all slices (writes only), 0xF top
23:16        address     first register address
15:8         count       number of registers, 1 to 16
7:0          sequence    returned in the response
============ =========== ============================================================

A write header is followed by count data words. Word i goes to address + i
(modulo 256), or to the address itself for the fixed-address forms, which suit
repeated reads of ``LOG_DATA``. A slice has 6-bit addresses, so slice addresses
0x40 to 0xFF are never sent to the slice. They read 0 and writes to them are
dropped.

The response header is the request header with bits 27:24 replaced by the
status, so it echoes the received op. A good read's header is sent before its
first register access and is followed by count data words in access order.
Each further access starts after the previous word has been taken.

====== ============== ====================================== ===================
Status Meaning        Words consumed                         Words returned
====== ============== ====================================== ===================
0      ok             header and count data words of a write header and read data
1      bad op         header                                 header
2      bad target     header and count data words of a write header
3      bad count      header and count data words of a write header
4      broadcast read header                                 header
====== ============== ====================================== ===================

A bad count is 0 or more than 16, and a count of 0 carries no data words. The
status is the first of 1, 2, 3 and 4 that applies. A rejected write is answered
after its last data word has been taken. Packets are handled one at a time and
answered in the order received. A write's response is sent after its last
register write has completed, so a later packet sees every write of an earlier
one.

Register path
=============

The decoder sends one register request at a time through a registered hop
stage in each pair channel to a slice's register port, and waits for the
response. A broadcast write reaches all eight slices in the same cycle and
completes when all eight have responded. From the decoder's request register
to its response input register, a slice access takes 5 cycles (the hop stage
each way, the slice's 2 cycles and the input register) and a top register
access 2 cycles. Every access completes on the transmit clock, also to a slice
whose receive side is in reset, so the path never waits on a receive clock.
The time from a packet to its access cycle is not fixed at the ports. A
testbench that cannot place an event against an access cycle must accept the
outcome of either order.

Compensation port
=================

The protocol is given in the specification, section Pair compensation. At the
slice pins:

* ``comp_req_valid`` is a one-cycle pulse, with ``comp_req_poison`` valid in
  the same cycle. A slice sends at most one request a cycle and only while
  ``comp_active`` is 1.
* ``comp_err`` is valid in every cycle. A decision uses the value of both lanes
  in the cycle of the deciding request.
* ``comp_dec_*`` and ``comp_rsp_*`` for a request in cycle t are at the slice
  pins in cycle t+2 and are registered by the slice at the end of that cycle.
  The outcome of a window that ends unmatched is timed as given in the
  specification, section Windows.
* A paired decision reaches both slices of the pair in the same cycle. A solo
  decision reaches one.
* ``comp_dec_valid`` and ``comp_rsp_valid`` can be 1 in the same cycle. The
  decision is then stored before the response binds its tag.
* ``comp_active`` is a level that rises when the lane enters RUN and falls when
  it leaves RUN.

Status port
===========

``stat_lane_up`` is registered: it is 1 in the cycle after one in which the lane
is in RUN and its receive side is locked, so it follows ``comp_active`` one
cycle later.
``stat_event`` carries one-cycle pulses, one for each event. At the top each
slice's status passes one register stage, then sets the bits of ``EVENT_k``
and drives ``LANE_UP`` and ``stat_lane_up``. A pulse at the slice pins in cycle
n reads in ``EVENT_k`` from cycle n+2 and reaches ``stat_irq`` in cycle n+3.

Where requests meet
===================

Two register accesses never meet, because the path carries one at a time.
"One cycle" below means the access cycle.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - Counter write and increment in one cycle (slice counters,
       ``UNPAIRED_p``)
     - The clear wins and the counter reads 0 afterwards.
   * - W1C of a bit and its hardware set in one cycle (``EVENTS``,
       ``EVENT_k``)
     - The set wins and the bit stays 1. Other bits written with 1 are
       cleared.
   * - Read of a register that hardware updates in the same cycle
     - The read returns the value before the update.
   * - ``LOG_DATA`` read and a new entry in one cycle
     - Both happen. The read returns the oldest entry, or 0 if the log was
       empty, and the new entry is kept.
   * - New entry to a full log
     - The entry is dropped and ``EVENTS.log_overflow`` is set, unless a read
       of ``LOG_DATA`` pops in the same cycle, in which case it is kept.
   * - ``CTRL.restart`` write and a hardware restart cause in one cycle
     - One restart, counted once.
   * - ``CTRL.restart`` write during a restart
     - Handled like any other restart cause (specification, section
       Restart).
   * - ``CTRL`` or ``EB_TARGET`` write
     - Hardware never updates these registers, so the order is free. A new
       target applies from the next cycle to the start level of FILL, and
       reaches ``comp_err`` at the slice pins in the second cycle after the
       access cycle. The arbiter's copy of the target changes in the cycle
       in which that ``comp_err`` reaches its input register (specification,
       section Arbiter rules).
   * - ``EB_TARGET`` writes to both slices of a joined pair, one after the
       other
     - A decision between the two writes sees the first alone. Where that
       takes the pair's distance past the join distance, the pair ends
       without an unpaired event and joins again once the lanes' errors are
       close. A broadcast write changes both targets in one cycle.
   * - Change of a receive-side field of ``CTRL``
     - The six bits can reach the receive side a cycle apart, so they must be
       changed only while ``CTRL.lane_enable`` is 0.
   * - ``COMP_CTRL`` write while a window is open
     - The open window keeps its length. The new values reach the arbiters as
       given in the specification, section Decision rule. A smaller band
       ends, at its next decision, a joined pair whose distance exceeds the
       new join distance.
   * - ``IRQ_MASK`` write and an event in one cycle
     - The order is free, and ``stat_irq`` follows both one cycle later.
   * - Broadcast write
     - It reaches every slice in the same cycle, and each slice resolves its
       own cases as above.
   * - Any access to a slice whose receive side is in reset
     - It completes normally. A write to a receive-side field of ``CTRL`` is
       stored and reaches the receive side when it leaves reset.
       ``STATUS.rx_in_reset`` reads 1, ``STATUS.locked`` 0, and every other
       field and register reads as held. From revision 2 ``EVENTS.run_lost``
       is set if the reset ended RUN.
   * - Write to a read-only register or unmapped address
     - Ignored, status 0.

The cases above and the resets below are each checked by a run of the slice
testbench or the top testbench (``+test=NAME``). The testbenches of revision 4
keep every run of revision 1, and the cases of ``run_lost`` and ``ID`` are
checked by the slice run ``run_lost``. A case that lies inside one slice is
placed there to the cycle. A case at the top is placed by latencies that the
run measures at the ports first through ``stat_irq``, or by pairs of lanes
whose requests come in known cycles.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Case
     - Run
     - Checked
   * - Counter write and increment in one cycle
     - slice ``registers``, top ``registers``
     - ``CNT_CORRECTED`` and ``CNT_CODEWORDS`` cleared in the cycle of an
       increment read 0. ``UNPAIRED_1`` cleared one cycle before, in and one
       cycle after its increment reads 1, 0 and 0.
   * - W1C of a bit and its hardware set in one cycle
     - slice ``registers``, top ``registers``
     - ``EVENTS`` written with 0x3F in the cycle that sets ``corrected``
       keeps that bit and clears ``log_overflow``. ``EVENT_4`` bit 1 written
       one cycle before, in and one cycle after its set reads 1, 1 and 0.
   * - Read of a register that hardware updates in the same cycle
     - slice ``registers``, slice ``resets``
     - A ``LOG_DATA`` read in the cycle an entry reaches the empty log
       returns 0. ``STATUS`` read in every cycle around a receive reset.
   * - ``LOG_DATA`` read and a new entry in one cycle
     - slice ``registers``
     - A read of the empty log in the cycle an entry arrives returns 0 and
       the entry is kept.
   * - New entry to a full log
     - slice ``registers``, slice ``errors``
     - A pop in the cycle of the new entry keeps it without
       ``log_overflow``. Without a pop the entry is dropped and
       ``log_overflow`` is set.
   * - ``CTRL.restart`` write and a hardware restart cause in one cycle
     - slice ``registers``
     - A restart write in the cycle that a receive reset reaches the
       transmit side gives one restart, counted once.
   * - ``CTRL.restart`` write during a restart
     - slice ``registers``, top ``registers``
     - A second restart write 1 to 20 cycles after the first leaves RUN
       once and is counted only from FILL on, never within the 5 cycles of
       FLUSH. A second restart while the first fills.
   * - ``CTRL`` or ``EB_TARGET`` write, also during a decision
     - slice ``registers``
     - ``EB_TARGET`` written from 2 cycles before to 4 cycles after a
       request moves ``comp_err`` from the second cycle after the access
       cycle, and the decision in flight is applied. ``CTRL`` rewritten with
       its own value around a request changes nothing. A target written in
       the cycle before the FILL check at word 31 sets the start level of
       that check, one written in the cycle of the check does not.
   * - Change of a receive-side field of ``CTRL``
     - slice ``errors``
     - ``correct_en`` is changed only while ``lane_enable`` is 0.
   * - ``COMP_CTRL`` write while a window is open, also during a decision
     - top ``registers``
     - Window 8 with compensation on is changed to window 1 with
       compensation off at 24 phases around the windows of pairs 0 and 1,
       whose second lanes request 2 and 6 cycles after the first. Both
       pairs have the same outcome at every phase, both lanes of a pair
       adjust alike, and the early phases give an unpaired event without
       adjustment, the late ones none.
   * - Requests of both lanes in one arbiter cycle
     - top ``registers``
     - Out of pair, two OS requests in one cycle are decided solo. With
       errors more than 2 x band + 3 words apart (targets 25 and 41) they
       give a delete and an insert and the lanes stay solo. With errors
       within that distance they join the pair, and the next ordered set is
       decided for the pair. Poison from both gives no adjustment, OS and
       poison give the same one.
   * - ``IRQ_MASK`` write and an event in one cycle
     - top ``registers``
     - ``stat_irq`` rises two cycles after the cycle of both.
   * - Restart during a decision
     - slice ``registers``, slice ``restart_request``, top ``poison``
     - A restart written from 2 cycles before to 4 cycles after a request,
       and a receive reset seen in the request cycle or up to 2 cycles
       later, give one restart each. A restart cause in the cycle that
       queues a request must not let the request reach the pins after
       ``comp_active`` falls. Case C4 of the pair protocol model check.
   * - Broadcast write
     - top ``registers``, top ``rx_reset``
     - A broadcast restart drops every bit of ``stat_lane_up`` in the same
       cycle. Broadcast ``EB_TARGET`` and ``CTRL`` writes, also during a
       receive reset.
   * - ``EB_TARGET`` writes to both slices of a joined pair, one after the
       other
     - top ``pair_skew``
     - Four pairs joined at target 32 and band 1. Slice 2p is written 41,
       and slice 2p+1 once the pair has adjusted an ordered set apart. The
       pair joins again and adjusts alike, with ``UNPAIRED_p`` 0, no event
       and every lane within 12 words of its own target. A broadcast of 32
       and a write of slice 2p's own target 32 end no pair.
   * - ``EB_TARGET`` write to one slice of a joined pair
     - top ``rx_reset``
     - Targets 41 and 25, band 3, spread recovered clocks, and the mirror
       with targets 25 and 41 and spread ``tx_clk``. The first slice is
       written its partner's target 8,000 cycles after bring-up. The
       partner keeps RUN within 16 words of its target, with every byte
       delivered and ``EVENTS`` clear, and its mean occupancy over one
       spread period lies within 13 words of it. Each pair is compared from
       its join up to the write.
   * - Any access to a slice whose receive side is in reset
     - slice ``resets``, top ``rx_reset``
     - ``STATUS`` reads, ``CTRL`` writes and reads, and a ``correct_en``
       write that takes effect when the receive side leaves reset.
   * - Write to a read-only register or unmapped address
     - slice ``registers``, top ``registers``
     - Read-only registers and unused addresses are written and read back.
   * - ``rst_n`` asserted in mid-traffic
     - top ``reset``
     - Outputs 0 from the 3rd edge, a write packet cut after two data words
       gets no response.
   * - ``rst_n`` released
     - every top run but ``registers``
     - ``cfg_in_ready`` first rises in cycle 5 or 6 after ``rst_n``, every
       lane sends its first alignment word two cycles later, and a packet
       presented from the first cycle completes with reset values.
   * - PHY reset of one lane asserted in mid-traffic
     - slice ``resets``, top ``rx_reset``
     - ``STATUS.rx_in_reset`` from the 3rd edge. Every lane at a different
       phase, one with its recovered clock stopped. An idle codeword within
       38 cycles, the partner keeps running.
   * - PHY reset released
     - slice ``resets``, top ``rx_reset``
     - ``STATUS.rx_in_reset`` reads 0 from the 5th ``tx_clk`` edge after
       the receive side leaves reset, ``EB_TARGET`` read in the first cycle,
       a ``STATUS`` packet sent in the first cycle.
   * - ``tx_rst_n`` of a slice asserted in mid-traffic
     - slice ``resets``
     - Register, decision and response inputs offered during it are
       ignored and every transmit-domain output is 0.
   * - ``tx_rst_n`` of a slice released
     - slice ``resets``, slice ``registers``
     - A read in the first cycle is answered 2 cycles later with reset
       values, and the first alignment word is sent in cycle 3.
   * - ``run_lost`` set by each cause of leaving RUN
     - slice ``run_lost``
     - The lane leaves RUN by an overflow restart, an underflow restart, a
       ``CTRL.restart`` write, a ``CTRL.lane_enable`` write of 0, a loss of
       framing and a receive reset. Each time ``run_lost`` reads 0 in the
       access cycle in which ``STATUS.running`` first reads 0, and 1 in the
       next.
   * - W1C of ``run_lost`` and its set in one cycle
     - slice ``run_lost``
     - ``EVENTS`` written with 0x40 in the cycle that sets ``run_lost``
       keeps it. Written one cycle later, it clears it.
   * - Clear of ``run_lost`` alone
     - slice ``run_lost``
     - A write of 0x40 with other bits of ``EVENTS`` set clears ``run_lost``
       and leaves the others.
   * - Write to ``EVENTS`` with data bit 6 = 0
     - slice ``run_lost``
     - A write of 0x3F while ``run_lost`` is 1 clears bits 5:0 and leaves
       ``run_lost`` at 1.
   * - ``run_lost`` across a transmit reset
     - slice ``run_lost``
     - ``tx_rst_n`` asserted in RUN, once with ``run_lost`` at 1 and once at
       0. A read in the first cycle after the reset and every read until the
       lane next leaves RUN return 0 in bit 6.
   * - ``ID`` of revision 4
     - slice ``run_lost``
     - ``ID`` reads 0x534C0004.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - While asserted
     - First cycles after it ends
   * - ``rst_n``
     - ``cfg_in_ready``, ``cfg_out_valid``, ``stat_irq``, ``stat_lane_up``
       and every ``*_tx_data`` are 0 from the 3rd ``tx_clk`` edge after
       ``rst_n`` falls. A packet in progress when ``rst_n`` falls is dropped
       without a response.
     - The top leaves reset at the 4th or 5th ``tx_clk`` rising edge after
       ``rst_n`` rises (two synchronizer stages and two pipeline stages), in
       the same cycle in the decoder and every slice. ``cfg_in_ready`` is 0 in
       the first cycle out of reset and rises in the next. A packet presented
       earlier waits and completes with reset values. Every lane sends its
       first alignment word in the same cycle and idle codewords until it is
       in RUN. A lane whose recovered clock does not run after ``rst_n`` rises
       keeps its counters, ``EVENTS``, ``LOG_STATUS`` and ``EVENT_k`` at 0 and
       raises no ``stat_irq``.
   * - PHY reset of one lane
     - The lane's transmit side restarts and sends idle codewords from the
       next codeword boundary. ``STATUS.rx_in_reset`` reads 1 from the 3rd
       ``tx_clk`` edge after the reset falls, and an earlier access cycle may
       still read 0. Register accesses complete normally. The other lanes are
       unaffected, except that the pair partner becomes solo until the two
       lanes join again (specification, section Arbiter rules).
     - The receive side leaves reset through its own two-stage synchronizer,
       so a word that ``rx_clk`` samples from the 3rd edge after ``rx_rst_n``
       rises counts as received after reset (from the 4th when that
       synchronizer resolves late). The receive side hunts as soon as its
       window holds two such words. ``STATUS.rx_in_reset`` reads 0 at the
       earliest from the 5th ``tx_clk`` edge after the 2nd ``rx_clk`` edge
       that follows the release, and 1 before. It stays 1 while ``rx_clk`` is
       stopped, even after the PHY reset is released. ``STATUS.locked`` then
       reads 0 until the lane locks again, and no framing-lost event is
       reported.
   * - ``tx_rst_n`` of a slice
     - Register and compensation inputs are ignored, and every transmit-domain
       output is 0 from the first ``tx_clk`` edge at which ``tx_rst_n`` is
       low.
     - A register request in the first cycle with ``tx_rst_n`` high is taken
       and answered 2 cycles later with reset values. ``tx_data`` carries the
       first alignment word in cycle 3, where cycle 0 is the first with
       ``tx_rst_n`` high. ``comp_active`` stays 0 until the lane reaches RUN.
