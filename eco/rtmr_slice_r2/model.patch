--- a/model/rtmr_ref.py
+++ b/model/rtmr_ref.py
@@ -402,6 +402,63 @@
     return 0
 
 
+# slice registers
+
+SLICE_ID_BASE = 0x534C0000
+SLICE_REVISIONS = (1, 2)
+EVENTS_WIDTH = {1: 6, 2: 7}
+RUN_LOST = 6
+
+
+def slice_id(revision):
+    if revision not in SLICE_REVISIONS:
+        raise ValueError("slice revision must be 1 or 2")
+    return SLICE_ID_BASE | revision
+
+
+class SliceEvents:
+    """EVENTS of one slice, stepped once per transmit cycle.
+
+    step() takes the cycle's STATUS.running, the transmit reset, the data of an
+    EVENTS write whose access cycle it is (None for none) and the hardware sets of
+    bits 5:0, and returns what a read in that cycle sees.
+    """
+
+    def __init__(self, revision):
+        self.revision = revision
+        self.mask = (1 << EVENTS_WIDTH[revision]) - 1
+        self.value = 0
+        self.running_last = 0
+
+    def step(self, running, tx_reset=False, write=None, set_bits=0):
+        read = self.value
+        if tx_reset:
+            self.value = 0
+            self.running_last = 0
+            return read
+
+        # leaving RUN sets run_lost, and a set wins over a clear in the same cycle
+        hardware = set_bits & 0x3F
+        if self.revision >= 2 and self.running_last and not running:
+            hardware |= 1 << RUN_LOST
+        kept = self.value if write is None else self.value & ~write
+        self.value = (kept | hardware) & self.mask
+        self.running_last = 1 if running else 0
+        return read
+
+
+def run_lost_reads(revision, running, resets=(), writes=None, sets=None):
+    """EVENTS.run_lost as read in each cycle, with resets, writes and sets keyed by cycle."""
+    writes = writes or {}
+    sets = sets or {}
+    events = SliceEvents(revision)
+    reads = []
+    for cycle, level in enumerate(running):
+        value = events.step(level, cycle in resets, writes.get(cycle), sets.get(cycle, 0))
+        reads.append((value >> RUN_LOST) & 1)
+    return reads
+
+
 # self-test
 
 def _poly_mod_crc(data):
@@ -580,6 +637,53 @@
     check("decisions", [decide(e) for e in (-9, -5, -2, -1, 0, 1, 2, 5, 9)]
           == [4, 4, 1, 0, 0, 0, -1, -4, -4])
 
+    # slice ID and EVENTS.run_lost, running first reads 0 in cycle 4
+    check("ID of revision 1", slice_id(1) == 0x534C0001)
+    check("ID of revision 2", slice_id(2) == 0x534C0002)
+    check("ID halves", all(slice_id(r) >> 16 == 0x534C and slice_id(r) & 0xFFFF == r
+                           for r in SLICE_REVISIONS))
+
+    leave = [1] * 4 + [0] * 6
+    check("run_lost reads 1 from the cycle after running first reads 0",
+          run_lost_reads(2, leave) == [0] * 5 + [1] * 5)
+    check("run_lost stays set when RUN returns",
+          run_lost_reads(2, leave + [1] * 4) == [0] * 5 + [1] * 9)
+    check("no run_lost while never in RUN", run_lost_reads(2, [0] * 10) == [0] * 10)
+    check("set wins over a clear in its cycle",
+          run_lost_reads(2, leave, writes={4: 0x40}) == [0] * 5 + [1] * 5)
+    check("clear one cycle after the set",
+          run_lost_reads(2, leave, writes={5: 0x40}) == [0] * 5 + [1] + [0] * 4)
+    check("set again on the next exit", run_lost_reads(2, leave + [1, 1, 0, 0], writes={6: 0x40})
+          == [0] * 5 + [1, 1] + [0] * 6 + [1])
+
+    events = SliceEvents(2)
+    reads = [events.step(level, False, {6: 0x40}.get(cycle), {0: 0x3F}.get(cycle, 0))
+             for cycle, level in enumerate(leave)]
+    check("0x40 clears run_lost alone", reads[5:] == [0x7F, 0x7F, 0x3F, 0x3F, 0x3F])
+    events = SliceEvents(2)
+    reads = [events.step(level, False, {6: 0x3F}.get(cycle), {0: 0x3F}.get(cycle, 0))
+             for cycle, level in enumerate(leave)]
+    check("0x3F leaves run_lost", reads[5:] == [0x7F, 0x7F, 0x40, 0x40, 0x40])
+    check("write with bit 6 clear leaves run_lost", run_lost_reads(2, leave, writes={5: 0x00, 6: 0xBF})
+          == [0] * 5 + [1] * 5)
+
+    # transmit reset
+    check("tx reset in RUN leaves run_lost 0",
+          run_lost_reads(2, [1] * 6 + [0] * 8, resets={4, 5}) == [0] * 14)
+    check("tx reset in the cycle running falls", run_lost_reads(2, leave, resets={4}) == [0] * 10)
+    check("tx reset clears run_lost",
+          run_lost_reads(2, [1, 1, 0, 0, 0, 1, 1, 1, 1, 1] + [0] * 6, resets={8, 9})
+          == [0] * 3 + [1] * 6 + [0] * 7)
+    check("set after a tx reset on the next exit",
+          run_lost_reads(2, [1] * 4 + [0] * 3 + [1] * 3 + [0] * 3, resets={4}) == [0] * 11 + [1] * 2)
+
+    # revision 1 has no bit 6
+    check("revision 1 never sets run_lost",
+          run_lost_reads(1, leave + [1, 1, 0, 0], writes={5: 0x7F}) == [0] * 14)
+    events = SliceEvents(1)
+    reads = [events.step(level, False, None, {0: 0x3F}.get(cycle, 0)) for cycle, level in enumerate(leave)]
+    check("revision 1 EVENTS is bits 5:0", reads[1:] == [0x3F] * 9)
+
     for name in failures:
         print("FAIL", name)
     print("self-test: %d failed" % len(failures))
