diff --git a/model/mpt_model.py b/model/mpt_model.py
index d78c166..8e2afe4 100644
--- a/model/mpt_model.py
+++ b/model/mpt_model.py
@@ -107,8 +107,10 @@ class Model:
     their outcomes reach back to requests already in flight.
     """
 
-    def __init__(self, depth=DEPTH):
+    def __init__(self, depth=DEPTH, same_slot=False):
         self.depth = depth
+        # the variant in which a read returns the table write to its index accepted in its own slot
+        self.same_slot = same_slot
         self.slot = 0
         self.table = [0] * 4096
         self.bank_word = [0] * 4096
@@ -214,9 +216,14 @@ class Model:
         lanes = [0] * 4
         hit = set()
         self.totals[x] = [self._total(0, x - 1), self._total(1, x - 1)]
+        own = {}
+        if self.same_slot:
+            for port in (0, 1):
+                if accepted[port] and not (port == 0 and writes[0].register):
+                    own[writes[port].index] = writes[port].data
         for port, read in enumerate(reads):
             if read is not None:
-                self._read(port, read, used)
+                self._read(port, read, used, own)
 
         # writes: registers, then table writes in port order
         init_now = False
@@ -255,7 +262,7 @@ class Model:
     def _total(self, which, x):
         return self.totals.get(x, [0, 0])[which]
 
-    def _read(self, port, read, used):
+    def _read(self, port, read, used, own):
         x = self.slot
         if read.register:
             served = not self._slot_refused(x, False)
@@ -266,6 +273,10 @@ class Model:
             value = entry.data if entry else self.bank_word[read.index]
             assert value == self.table[read.index], "stash and read-first rule disagree"
             flips = 0 if entry else flip_errors(self.bank_mark[read.index])
+            if read.index in own:
+                # port 1 was entered last, so it wins over port 0; the write's own mark is not applied
+                value = own[read.index]
+                flips = 0
             if flips == 2:
                 value = flipped_data(value, self.bank_mark[read.index])
             answer = Answer(port, x, read.index, False, not refused, value, flips == 2)
diff --git a/model/mpt_model_test.py b/model/mpt_model_test.py
index 6bb0d52..eaf04b2 100644
--- a/model/mpt_model_test.py
+++ b/model/mpt_model_test.py
@@ -8,8 +8,8 @@ from mpt_model import (DEPTH, ECC_CORR, ECC_UERR, INIT, INIT_SLOTS, INJECT, LATE
 class Bench:
     """Drives the model slot by slot and keeps every answer by the slot and port of its read."""
 
-    def __init__(self):
-        self.model = Model()
+    def __init__(self, same_slot=False):
+        self.model = Model(same_slot=same_slot)
         self.answers = {}
         self.readies = {}
         self.accepted = {}
@@ -322,6 +322,66 @@ def test_check_rejects_wrong_outputs():
     assert idle is None
 
 
+def test_same_slot_variant_returns_the_own_slot_write():
+    bench = Bench(same_slot=True)
+    bench.power_up()
+    x, y = 0x123, 0x456
+    each = [bench.slot(reads=(Read(x), None), writes=(Write(x, 0xA), None)).slot,
+            bench.slot(reads=(None, Read(x)), writes=(Write(x, 0xB), None)).slot,
+            bench.slot(reads=(Read(x), None), writes=(None, Write(x, 0xC))).slot,
+            bench.slot(reads=(None, Read(x)), writes=(None, Write(x, 0xD))).slot]
+    assert [bench.value(slot, slot_port) for slot, slot_port in zip(each, (0, 1, 0, 1))] == [0xA, 0xB, 0xC, 0xD]
+
+    # all four ports: port 1 wins for both reads and is stored
+    four = bench.slot(reads=(Read(x), Read(x)), writes=(Write(x, 0xE), Write(x, 0xF))).slot
+    after = bench.slot(reads=(Read(x), None)).slot
+    assert bench.value(four, 0) == 0xF and bench.value(four, 1) == 0xF
+    assert bench.value(after, 0) == 0xF
+
+    # a register write on port 0 is no table write for a table read of an equal index value
+    register = bench.slot(reads=(None, Read(SEED)), writes=(Write(SEED, 0x1234, register=True), None)).slot
+    assert bench.value(register, 1) == 0
+
+    # the register read in the slot of the marked write still shows the mark, the table read is clean
+    bench.slot(writes=(Write(INJECT, single_flip(3), register=True), None))
+    mixed = bench.slot(reads=(Read(INJECT, register=True), Read(y)), writes=(Write(y, 0x77), None)).slot
+    assert bench.answer(mixed, 0).value == single_flip(3)
+    assert bench.answer(mixed, 1).value == 0x77 and not bench.answer(mixed, 1).rerr
+    later = bench.slot(reads=(Read(y), None)).slot
+    assert bench.answer(later, 0).value == 0x77
+
+
+def test_same_slot_variant_keeps_flags_and_counts_clean():
+    bench = Bench(same_slot=True)
+    bench.power_up()
+    x = 0x0A5
+    bench.slot(writes=(Write(INJECT, double_flip(1, 2), register=True), None))
+    marked = bench.slot(reads=(Read(x), None), writes=(Write(x, 0x55), None)).slot
+    from_bank = bench.slot(reads=(Read(x), None)).slot
+    assert bench.answer(marked, 0).value == 0x55 and not bench.answer(marked, 0).rerr
+    assert bench.answer(from_bank, 0).rerr
+    bench.idle(LATENCY)
+    assert bench.value(bench.slot(reads=(Read(ECC_UERR, register=True), None)).slot, 0) == 1
+
+
+def test_same_slot_variant_in_the_initialization_slot():
+    bench = Bench(same_slot=True)
+    bench.power_up()
+    x = 0x00A
+    command = bench.slot(reads=(Read(x), Read(x)), writes=(Write(INIT, 0, register=True), Write(x, 0x99))).slot
+    assert bench.value(command, 0) == 0x99 and bench.value(command, 1) == 0x99
+    bench.power_up()
+    assert bench.value(bench.slot(reads=(Read(x), None)).slot, 0) == 0
+
+
+def test_frozen_rule_without_the_variant():
+    bench = Bench()
+    bench.power_up()
+    x = 0x321
+    first = bench.slot(reads=(Read(x), Read(x)), writes=(Write(x, 0xA), Write(x, 0xB))).slot
+    assert bench.value(first, 0) == 0 and bench.value(first, 1) == 0
+
+
 def main():
     tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
     failed = 0
diff --git a/rtl/mpt_stash.v b/rtl/mpt_stash.v
index ab9de31..ead9dee 100644
--- a/rtl/mpt_stash.v
+++ b/rtl/mpt_stash.v
@@ -210,6 +210,10 @@ module mpt_stash #(
   wire [15:0]  drain_inject;
   wire [3:0]   drain_candidate;
 
+  wire         rd0_entry_hit;
+  wire [119:0] rd0_entry_forward;
+  wire         rd1_entry_hit;
+  wire [119:0] rd1_entry_forward;
   wire         rd0_hit;
   wire [119:0] rd0_forward;
   wire         rd1_hit;
@@ -349,7 +353,8 @@ module mpt_stash #(
     .free_count      (port_free)
   );
 
-  // reads see the entries as they stood before this update
+  // reads see the entries as they stood before this update, and ahead of them (u_same_rd0,
+  // u_same_rd1) the table writes accepted in their own slot
   stash_forward #(
     .DEPTH (STASH_DEPTH)
   ) u_forward_rd0 (
@@ -358,8 +363,8 @@ module mpt_stash #(
     .entry_valid (entry_valid),
     .entry_index (entry_index),
     .entry_data  (entry_data),
-    .hit         (rd0_hit),
-    .data        (rd0_forward)
+    .hit         (rd0_entry_hit),
+    .data        (rd0_entry_forward)
   );
 
   stash_forward #(
@@ -370,8 +375,38 @@ module mpt_stash #(
     .entry_valid (entry_valid),
     .entry_index (entry_index),
     .entry_data  (entry_data),
-    .hit         (rd1_hit),
-    .data        (rd1_forward)
+    .hit         (rd1_entry_hit),
+    .data        (rd1_entry_forward)
+  );
+
+  stash_same_slot u_same_rd0 (
+    .read_valid (req_rd0_valid),
+    .read_index (req_rd0_index),
+    .wr0_valid  (req_wr0_valid),
+    .wr0_index  (req_wr0_index),
+    .wr0_data   (req_wr0_data),
+    .wr1_valid  (req_wr1_valid),
+    .wr1_index  (req_wr1_index),
+    .wr1_data   (req_wr1_data),
+    .entry_hit  (rd0_entry_hit),
+    .entry_data (rd0_entry_forward),
+    .hit        (rd0_hit),
+    .data       (rd0_forward)
+  );
+
+  stash_same_slot u_same_rd1 (
+    .read_valid (req_rd1_valid),
+    .read_index (req_rd1_index),
+    .wr0_valid  (req_wr0_valid),
+    .wr0_index  (req_wr0_index),
+    .wr0_data   (req_wr0_data),
+    .wr1_valid  (req_wr1_valid),
+    .wr1_index  (req_wr1_index),
+    .wr1_data   (req_wr1_data),
+    .entry_hit  (rd1_entry_hit),
+    .entry_data (rd1_entry_forward),
+    .hit        (rd1_hit),
+    .data       (rd1_forward)
   );
 
   // slice buses
diff --git a/rtl/stash_forward.v b/rtl/stash_forward.v
index 309b68f..ae6a748 100644
--- a/rtl/stash_forward.v
+++ b/rtl/stash_forward.v
@@ -33,3 +33,35 @@ module stash_forward #(
   );
 
 endmodule
+
+// The late change: a read also sees the table writes accepted in its own slot, port 1 before
+// port 0, ahead of the entries that the forward above searched. It is a module of its own
+// after the unchanged forward, so that the ECO keeps the signed-off forward logic and adds
+// only this stage in front of the delay registers.
+module stash_same_slot (
+  input  wire         read_valid,
+  input  wire [11:0]  read_index,
+  input  wire         wr0_valid,
+  input  wire [11:0]  wr0_index,
+  input  wire [119:0] wr0_data,
+  input  wire         wr1_valid,
+  input  wire [11:0]  wr1_index,
+  input  wire [119:0] wr1_data,
+  input  wire         entry_hit,
+  input  wire [119:0] entry_data,
+  output wire         hit,
+  output wire [119:0] data
+);
+
+  wire same_wr0;
+  wire same_wr1;
+
+  // A port 0 write to the index of port 1 was cancelled at edge 2, so at most one of the two
+  // matches; port 1 is still given the priority that the table's port order gives it.
+  assign same_wr0 = wr0_valid & (wr0_index == read_index);
+  assign same_wr1 = wr1_valid & (wr1_index == read_index);
+
+  assign hit = entry_hit | (read_valid & (same_wr0 | same_wr1));
+  assign data = same_wr1 ? wr1_data : (same_wr0 ? wr0_data : entry_data);
+
+endmodule
diff --git a/tb/mpt_tb.sv b/tb/mpt_tb.sv
index d0b1bd5..43362dc 100644
--- a/tb/mpt_tb.sv
+++ b/tb/mpt_tb.sv
@@ -217,6 +217,7 @@ module mpt_tb #(
   integer stat_uncorrectable;
   integer stat_ready_low;
   integer stat_lost;
+  integer stat_same_slot;
 
   // index lists for tests
   reg [11:0] list [0:4095];
@@ -246,6 +247,7 @@ module mpt_tb #(
                stat_refused, stat_writes);
       $display("bench: %0d forwarded, %0d parked, %0d coalesced, %0d drained, stash peak %0d of %0d", stat_forwarded,
                stat_parked, stat_coalesced, stat_drained, occupancy_max, DEPTH);
+      $display("bench: %0d reads served from a write of their own slot", stat_same_slot);
       $display("bench: %0d corrected, %0d uncorrectable, %0d slots with ready low, %0d bank writes lost to resets",
                stat_corrected, stat_uncorrectable, stat_ready_low, stat_lost);
       if (errors == 0)
@@ -730,6 +732,7 @@ module mpt_tb #(
     integer flips;
     integer table_writes;
     integer latency;
+    integer same;
     reg forbidden;
     reg refused;
     reg claims;
@@ -874,15 +877,27 @@ module mpt_tb #(
             fail("bench: stash model and read-first rule disagree");
           end
 
+          // a table write accepted in the read's own slot is returned instead, port 1 before port 0
+          same = -1;
+          if (accepted[1] && cur_wr_index[1] == index)
+            same = 1;
+          else if (accepted[0] && !cur_wr_cfg && cur_wr_index[0] == index)
+            same = 0;
+          if (same >= 0) begin
+            value = cur_wr_data[same];
+            if (!refused)
+              stat_same_slot = stat_same_slot + 1;
+          end
+
           // a forwarded read carries the stash's flags, a bank read those of its word
-          flips = (found >= 0) ? 0 : flip_errors(bank_flip[index]);
+          flips = (found >= 0 || same >= 0) ? 0 : flip_errors(bank_flip[index]);
           ret_rerr[w][p] = (flips == 2);
           ret_value[w][p] = (flips == 2) ? flipped_data(value, bank_flip[index]) : value;
           if (refused)
             stat_refused = stat_refused + 1;
           else begin
             stat_reads = stat_reads + 1;
-            if (found >= 0)
+            if (found >= 0 || same >= 0)
               stat_forwarded = stat_forwarded + 1;
             if (flips == 1) begin
               stat_corrected = stat_corrected + 1;
@@ -3019,6 +3034,7 @@ module mpt_tb #(
     stat_uncorrectable = 0;
     stat_ready_low = 0;
     stat_lost = 0;
+    stat_same_slot = 0;
     list_count = 0;
     pool_count = 0;
 
diff --git a/tests/cases/bench_cases.txt b/tests/cases/bench_cases.txt
index b467d95..7fcbd21 100644
--- a/tests/cases/bench_cases.txt
+++ b/tests/cases/bench_cases.txt
@@ -18,3 +18,8 @@ tests/cases/bench_depth_banks.txt
 tests/cases/bench_depth_update.txt
 tests/cases/bench_depth_lone.txt
 tests/cases/bench_depth_read_beside.txt
+tests/cases/eco_same_slot_ports.txt
+tests/cases/eco_same_slot_park.txt
+tests/cases/eco_same_slot_coalesce.txt
+tests/cases/eco_same_slot_drain.txt
+tests/cases/eco_same_slot_resets.txt
