ECO 2: ID gains the fix field, bits 15:8, which reads 0x01 (Interface
Specification, Section 7.3), by one spare gate in metal alone (Design
Specification, Section 11). The patch changes both revisions' UNIT_ID, the
reference model's rule "eco2" (ECO 1's overrun rule with the fix field set)
and the four-state bench's ID. make applies it with patch -p1 after
eco/eco1.patch to a copy of rtl, tb, model and tests in the ECO level's
folder.

diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1657,7 +1657,7 @@
     return names + ["random_%d" % s for s in RANDOM_SEEDS]
 
 
-# Cases that ECO 1 extends with its own markers, and their checks
+# Cases that ECO 1 and ECO 2 extend with their own markers, and their checks
 ECO_CASES = {
     "marker_timing": (eco_overrun, check_eco_overrun),
 }
@@ -1672,7 +1672,7 @@
         raise ValueError("case %s has no %s revision" % (name, revision))
     scenario = builder(revision)
     scenario.rule = rule
-    extension = ECO_CASES.get(name) if rule == "eco1" else None
+    extension = ECO_CASES.get(name) if rule != "released" else None
     if extension is not None:
         extension[0](scenario)
     expected = evaluate(scenario)
diff -ruN a/model/hpu_model.py b/model/hpu_model.py
--- a/model/hpu_model.py
+++ b/model/hpu_model.py
@@ -79,10 +79,13 @@
 REVISIONS = ("base", "final")
 ID_VALUES = {"base": 0x53430001, "final": 0x53430002}
 
-# Overrun rules of the released levels and of ECO 1 (Interface Specification,
-# Section 5.3). Under ECO 1 a marker fewer than CLOSE_HOLD cycles after the
-# last closing marker is an overrun marker.
-RULES = ("released", "eco1")
+# Overrun rules of the released levels, ECO 1 and ECO 2 (Interface
+# Specification, Section 5.3). Under ECO 1 and ECO 2 a marker fewer than
+# CLOSE_HOLD cycles after the last closing marker is an overrun marker. ECO 2
+# also sets the fix field, bits 15:8 of ID (Section 7.3).
+RULES = ("released", "eco1", "eco2")
+HOLD_RULES = ("eco1", "eco2")
+FIX_FIELDS = {"released": 0x00, "eco1": 0x00, "eco2": 0x01}
 CLOSE_HOLD = 552
 
 CONFIG_FIELDS = {
@@ -387,7 +390,7 @@
         self.corner = corner
         self.fields = REVISION_FIELDS[scenario.revision]
         self.readable = readable_addresses(self.fields)
-        self.ident = ID_VALUES[scenario.revision]
+        self.ident = ID_VALUES[scenario.revision] | FIX_FIELDS[scenario.rule] << 8
         self.rd_clock = scenario.rd_clock
         self.outcome = Outcome()
         self.last_edge = scenario.end + 40000
@@ -697,7 +700,7 @@
             self.ignored_markers = self._count(self.ignored_markers)
             return
         busy = self.work_end is not None and k < self.work_end
-        if self.scenario.rule == "eco1" and self.hold_end is not None and k < self.hold_end:
+        if self.scenario.rule in HOLD_RULES and self.hold_end is not None and k < self.hold_end:
             busy = True
         if self.mode == "wait":
             # Closes no subframe, so the previous run's scan may still be busy
diff -ruN a/rtl/final/hpu_command.v b/rtl/final/hpu_command.v
--- a/rtl/final/hpu_command.v
+++ b/rtl/final/hpu_command.v
@@ -74,7 +74,7 @@
   localparam [3:0] TYPE_REPLY = 4'd2;
   localparam [3:0] TYPE_ERROR = 4'd3;
 
-  localparam [31:0] UNIT_ID = 32'h5343_0002;
+  localparam [31:0] UNIT_ID = 32'h5343_0102;
 
   // ---------------------------------------------------------------------------
   // Input word register
diff -ruN a/rtl/hpu_command.v b/rtl/hpu_command.v
--- a/rtl/hpu_command.v
+++ b/rtl/hpu_command.v
@@ -72,7 +72,7 @@
   localparam [3:0] TYPE_REPLY = 4'd2;
   localparam [3:0] TYPE_ERROR = 4'd3;
 
-  localparam [31:0] UNIT_ID = 32'h5343_0001;
+  localparam [31:0] UNIT_ID = 32'h5343_0101;
 
   // ---------------------------------------------------------------------------
   // Input word register
diff -ruN a/tb/hpu_xprop_tb.sv b/tb/hpu_xprop_tb.sv
--- a/tb/hpu_xprop_tb.sv
+++ b/tb/hpu_xprop_tb.sv
@@ -183,7 +183,7 @@
     if (words_taken != 3)
       report($sformatf("%0d result words after a READ of ID, expected 3", words_taken));
     else if (reply[0][31:28] !== 4'd2 || reply[0][7:0] !== 8'h00 || reply[2] !== 32'hF000_0000 ||
-             (reply[1] !== 32'h5343_0001 && reply[1] !== 32'h5343_0002))
+             (reply[1] !== 32'h5343_0101 && reply[1] !== 32'h5343_0102))
       report($sformatf("reply %h %h %h", reply[0], reply[1], reply[2]));
     foreach (unknown_edges[port])
       $display("ERROR %s unknown at %0d edges, from %0.1f ns to %0.1f ns after time zero",
