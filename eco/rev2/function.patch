diff --git a/model/lamego_model.py b/model/lamego_model.py
index 16ffe7c..c04b50d 100755
--- a/model/lamego_model.py
+++ b/model/lamego_model.py
@@ -15,7 +15,7 @@ FIFO_DEPTH = 16
 APPLY_PERIOD = 256
 APPLY_LEAD = 40
 HOLDOFF_MIN = 16
-ID_VALUE = 0x4C540001
+ID_VALUE = 0x4C540002
 TIME_MASK = (1 << 48) - 1
 DROP_MAX = (1 << 32) - 1
 
@@ -391,6 +391,11 @@ class EventFifo:
         return valid, head, dropped
 
 
+def level_register(level):
+    """FIFO_LEVEL as read: the level in bits 4:0, empty in bit 8 and full in bit 9."""
+    return level | (level == 0) << 8 | (level == FIFO_DEPTH) << 9
+
+
 def run_epoch(cycles, applies, limit=None):
     """Run one epoch; cycles is a list of 16-sample lists, applies a list of (t_a, Setting).
 
@@ -590,6 +595,8 @@ def self_check_fifo(failures):
     fifo = EventFifo()
     valid, head, dropped = fifo.step(7, False)
     check(valid and head == 7, "an empty FIFO shows the event in its write cycle", failures)
+    check([level_register(level) for level in (0, 1, 15, 16)] == [0x100, 0x001, 0x00F, 0x210],
+          "FIFO_LEVEL reads empty at 0 and full at 16", failures)
 
 
 def self_check_apply(failures):
diff --git a/model/make_cases.py b/model/make_cases.py
index 2eb1447..3d5ea80 100755
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -14,7 +14,7 @@ from lamego_model import (  # noqa: E402
     MODE_HIGHPASS, REG_APPLY, REG_APPLY_STAMP_HI, REG_APPLY_STAMP_LO, REG_CONTROL,
     REG_DROP_COUNT, REG_FIFO_LEVEL, REG_HOLDOFF, REG_ID, REG_TIME_HI, REG_TIME_LO,
     RESET_CYCLES, SOURCE_BASE, SOURCES, TIME_MASK, EventFifo, FAULTS, Lamego, Registers, Setting,
-    SourceSetting, apply_boundary, mac, pole_setting, signed16)
+    SourceSetting, apply_boundary, level_register, mac, pole_setting, signed16)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES_DIR = os.path.join(ROOT, "tests", "cases")
@@ -197,6 +197,14 @@ class Case:
         del self.samples[self.length:]
         del self.ready[self.length:]
 
+    # Lengthen the run without drawing new random samples, so that the cycles before stay as they were.
+    def extend(self, cycles, wave):
+        start = self.length
+        self.length += cycles
+        self.samples += [[0] * LANES for _ in range(cycles)]
+        self.ready += [1] * cycles
+        self.fill(start, self.length, wave)
+
     def set_ready(self, g0, g1, value):
         for g in range(max(0, g0), min(g1, self.length)):
             self.ready[g] = value(g) if callable(value) else value
@@ -489,7 +497,7 @@ class Case:
         access.flags |= F_CHECK
         kind = access.dynamic
         if kind == "level":
-            access.expect = self.stable(access, self.level)
+            access.expect = level_register(self.stable(access, self.level))
         elif kind == "drops":
             access.expect = self.stable(access, self.drops)
         elif kind in ("busy", "stamp_lo", "stamp_hi"):
@@ -766,7 +774,7 @@ def case_workload():
 
 
 def case_backpressure():
-    case = Case("backpressure", 202, 2400, "random event_ready, FIFO full, drops and drop count")
+    case = Case("backpressure", 202, 2400, "random event_ready, FIFO full, drops, drop count and level flags")
     rng = case.rng
     source = replace(PASS, high=passthrough(30), low=passthrough(-30))
     case.configure({0: source}, holdoff=16, control=1)
@@ -799,6 +807,27 @@ def case_backpressure():
     case.fill(stop, case.length, constant(-60))
     case.read(REG_DROP_COUNT, at=stop + 60)
     case.read(REG_FIFO_LEVEL)
+
+    # FIFO_LEVEL flags with 1, 15 and 16 events held, and after an event dropped at 16
+    def burst(events):
+        g = case.port_free + 10
+        case.fill(g - LATENCY, g + events - LATENCY, square(16, -60, 60))
+        return g + events + 10
+
+    case.extend(800, constant(-60))
+    case.set_ready(case.port_free, case.length, 0)
+    case.read(REG_FIFO_LEVEL, at=burst(1))
+    case.read(REG_FIFO_LEVEL, at=burst(14))
+    case.read(REG_DROP_COUNT)
+    case.read(REG_FIFO_LEVEL, at=burst(1))
+    case.read(REG_FIFO_LEVEL, at=burst(1))
+    case.read(REG_DROP_COUNT)
+
+    # drain to empty
+    g = case.port_free + 10
+    case.set_ready(g, case.length, 1)
+    case.read(REG_FIFO_LEVEL, at=g + 40)
+    case.trim(120)
     case.expect_coverage("drop while an entry leaves")
     return case
 
diff --git a/rtl/trig_registers.sv b/rtl/trig_registers.sv
index 3a991e9..a1a4a9b 100644
--- a/rtl/trig_registers.sv
+++ b/rtl/trig_registers.sv
@@ -34,7 +34,7 @@ module trig_registers
   output logic [LANES-1:0]      holdoff_lanes
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C54_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4C54_0002;
   localparam logic [15:0] HOLDOFF_MIN = 16'd16;
 
   // The token leads the apply boundary by one cycle a tile. Its register is
@@ -232,7 +232,7 @@ module trig_registers
       16'h0006: read_value = {now[27:0], 4'd0};
       16'h0007: read_value = {16'd0, time_high};
       16'h0008: read_value = drop_count;
-      16'h0009: read_value = {27'd0, fifo_level};
+      16'h0009: read_value = {22'd0, fifo_level[4], fifo_level == 5'd0, 3'd0, fifo_level};
       default: begin
         for (int s = 0; s < SOURCES; s++) begin
           if (source_hit[s]) begin
diff --git a/tb/lamego_tb.sv b/tb/lamego_tb.sv
index b3f1fe9..7ddea73 100644
--- a/tb/lamego_tb.sv
+++ b/tb/lamego_tb.sv
@@ -15,6 +15,11 @@ module lamego_tb;
   localparam int PROGRESS_EVERY = 1000;
   localparam longint TIME_MASK = (longint'(1) << 48) - 1;
 
+  // registers checked on the port alone
+  localparam logic [15:0] REG_ID = 16'h0000;
+  localparam logic [15:0] REG_FIFO_LEVEL = 16'h0009;
+  localparam logic [31:0] ID_VALUE = 32'h4C54_0002;
+
   // record kinds
   localparam logic [7:0] KIND_HEAD = 8'h01;
   localparam logic [7:0] KIND_CYCLE = 8'h02;
@@ -256,6 +261,9 @@ module lamego_tb;
   int last_trigger = -1;
   int host_index = 0;
   int host_state = 0;
+  bit dropped_since_level = 0;
+  int level_reads [FIFO_DEPTH + 1];
+  int full_reads_after_drop = 0;
 
   // firing sample of an event, counted from cycle 0 of its epoch
   function automatic longint firing_sample(input logic [63:0] word);
@@ -293,6 +301,7 @@ module lamego_tb;
       pop_pending = 0;
       last_valid = 0;
       drops = 0;
+      dropped_since_level = 0;
     end
     if ($isunknown(event_valid) || $isunknown(event_trigger))
       fail($sformatf("event_valid %b or event_trigger %b unknown", event_valid, event_trigger));
@@ -327,9 +336,10 @@ module lamego_tb;
       if (full != entry[104])
         fail($sformatf("model %s the event but the queue holds %0d entries",
                        entry[104] ? "drops" : "keeps", count_before));
-      if (full)
+      if (full) begin
         drops = drops + 1;
-      else begin
+        dropped_since_level = 1;
+      end else begin
         queue.push_back(word);
         queue_cycle.push_back(cycle);
       end
@@ -442,6 +452,24 @@ module lamego_tb;
     end
   endtask
 
+  // FIFO_LEVEL: empty in bit 8 and full in bit 9 must agree with the level in bits 4:0
+  task automatic check_level(input logic [31:0] value);
+    int level;
+    level = int'(value[4:0]);
+    if (level > FIFO_DEPTH)
+      fail($sformatf("FIFO_LEVEL reads %h, a level over %0d", value, FIFO_DEPTH));
+    if (value[8] != (level == 0))
+      fail($sformatf("FIFO_LEVEL reads %h, empty %b at level %0d", value, value[8], level));
+    if (value[9] != (level == FIFO_DEPTH))
+      fail($sformatf("FIFO_LEVEL reads %h, full %b at level %0d", value, value[9], level));
+    if (value[31:10] != '0 || value[7:5] != '0)
+      fail($sformatf("FIFO_LEVEL reads %h, with bits set outside the level and flags", value));
+    level_reads[level] = level_reads[level] + 1;
+    if (level == FIFO_DEPTH && dropped_since_level)
+      full_reads_after_drop = full_reads_after_drop + 1;
+    dropped_since_level = 0;
+  endtask
+
   task automatic check_read(input bit after_reset);
     logic [31:0] expect_value;
     logic [31:0] mask;
@@ -452,6 +480,10 @@ module lamego_tb;
     end
     if ($isunknown(reg_rdata))
       fail($sformatf("reg_rdata unknown (%h) for a read of %h", reg_rdata, access[95:80]));
+    if (access[95:80] == REG_ID && reg_rdata !== ID_VALUE)
+      fail($sformatf("ID reads %h, not %h", reg_rdata, ID_VALUE));
+    if (access[95:80] == REG_FIFO_LEVEL)
+      check_level(reg_rdata);
     expect_value = access[159:128];
     mask = access[191:160];
     if ((access[72 + F_ALT] && !after_reset) || (access[72 + F_USE_LAST] && alt_last))
@@ -573,6 +605,18 @@ module lamego_tb;
       fail($sformatf("%0d events dropped, model %0d", drops, final_drops));
     if (events_checked > 0 && (latency_min != LATENCY || latency_max != LATENCY))
       fail($sformatf("latency from %0d to %0d cycles", latency_min, latency_max));
+
+    // The backpressure run must read the flags at both ends of the FIFO and at a drop.
+    if (test_name == "backpressure") begin
+      foreach (level_reads[level])
+        if ((level <= 1 || level >= FIFO_DEPTH - 1) && level_reads[level] == 0)
+          fail($sformatf("no FIFO_LEVEL read with %0d events stored", level));
+      if (full_reads_after_drop == 0)
+        fail("no FIFO_LEVEL read with 16 events stored after a drop");
+      $display("run %s: FIFO_LEVEL read %0d, %0d, %0d and %0d times with 0, 1, 15 and 16 events, %0d after a drop",
+               test_name, level_reads[0], level_reads[1], level_reads[FIFO_DEPTH - 1],
+               level_reads[FIFO_DEPTH], full_reads_after_drop);
+    end
     $display("run %s: %0d events made, %0d delivered and compared, %0d dropped, %0d register accesses",
              test_name, events_seen, events_checked, drops, host_index);
     $display("FIGURE cycles %0d", cycles);
diff --git a/tests/README.rst b/tests/README.rst
index 3ce7d12..fe0cb71 100644
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -91,7 +91,9 @@ Runs
      - 6, S1
    * - backpressure
      - One event a cycle with ``event_ready`` random, low and toggling.
-       FIFO level, drop count and its clear.
+       FIFO level, drop count and its clear. Then, with ``event_ready`` low,
+       FIFO_LEVEL is read with 1, 15 and 16 events stored, again after an
+       event is dropped at 16, and once more after the FIFO drains.
      - 4, S2, S5
    * - sequence
      - Sequencing on and off, B enabled after the input moved, a sequence
@@ -170,6 +172,12 @@ a busy apply is not acknowledged before the apply boundary plus 16 cycles.
 When a write is open at a main reset, the bench accepts either outcome that
 the interface allows and expects the read that follows to agree with it.
 
+Two registers are also checked on the port alone. Every ID read must give
+0x4C540002, and every FIFO_LEVEL read must show empty in bit 8 exactly at
+level 0, full in bit 9 exactly at level 16 and no bit set in 7:5 or 31:10.
+The backpressure run fails unless it read FIFO_LEVEL with 0, 1, 15 and 16
+events stored, and with 16 after a dropped event.
+
 When a case starts the cycle counters at another value than 0, the bench
 counts the firing sample from that value, modulo 2^48, so the latency check
 holds across the wrap. The generator expects TIME_HI as the last TIME_LO read
@@ -210,10 +218,21 @@ writes the file anyway.
    * - timestamp
      - the case run in ``lamego_tb`` alone, with no counters loaded
      - ``the cycle counters were not loaded in cycle 0`` at cycle 47
-
-All four were seen at commit 4d564d0. The model's own self-checks fail on the
-same two faults (``python3 model/lamego_model.py --fault enable`` and
-``--fault pause``).
+   * - workload
+     - the frozen register file of revision 1
+     - ``ID reads 4c540001, not 4c540002`` at cycle 4329
+   * - reset_main
+     - the frozen register file of revision 1
+     - ``FIFO_LEVEL reads 00000000, empty 0 at level 0`` at cycle 1277
+   * - backpressure
+     - the vectors of the rounding run, which read no register, in place of
+       its own
+     - ``no FIFO_LEVEL read with 0 events stored`` at cycle 1500
+
+The first four were seen at commit 4d564d0. The model's own self-checks fail
+on the same two faults (``python3 model/lamego_model.py --fault enable`` and
+``--fault pause``). The last three are the register revision 2 checks, and
+``make rev2-bench-bad`` expects each of them.
 
 Clock gating
 ============
diff --git a/tests/cases/backpressure.hex b/tests/cases/backpressure.hex
index cb8a936..c04198d 100644
--- a/tests/cases/backpressure.hex
+++ b/tests/cases/backpressure.hex
@@ -1,7 +1,7 @@
 // Generated by model/make_cases.py with model/lamego_model.py; do not edit.
-// run backpressure: random event_ready, FIFO full, drops and drop count
-// 2400 cycles, 928 events (436 dropped), 12 register accesses, 2 reset edges
-00000001b4000000020000000c000003a00000096001
+// run backpressure: random event_ready, FIFO full, drops, drop count and level flags
+// 2825 cycles, 945 events (437 dropped), 19 register accesses, 2 reset edges
+00000001b50000000200000013000003b100000b0901
 13c3c3f3a3f3d3a3ec5c2c6c7c4c2c7c102
 1383e3c3b3d393b3ec5c5c7c2c3c1c7c202
 13c3b393d403d3f3dc5c1c4c5c6c2c4c802
@@ -2093,6 +2093,7 @@
 1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
 1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
 1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+13c3c3c3c3c3c3c3cc4c4c4c4c4c4c4c402
 1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
 1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
 1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
@@ -2111,68 +2112,492 @@
 1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
 1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
 1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
-1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+03c3c3c3c3c3c3c3cc4c4c4c4c4c4c4c402
+03c3c3c3c3c3c3c3cc4c4c4c4c4c4c4c402
+03c3c3c3c3c3c3c3cc4c4c4c4c4c4c4c402
+03c3c3c3c3c3c3c3cc4c4c4c4c4c4c4c402
+03c3c3c3c3c3c3c3cc4c4c4c4c4c4c4c402
+03c3c3c3c3c3c3c3cc4c4c4c4c4c4c4c402
+03c3c3c3c3c3c3c3cc4c4c4c4c4c4c4c402
+03c3c3c3c3c3c3c3cc4c4c4c4c4c4c4c402
+03c3c3c3c3c3c3c3cc4c4c4c4c4c4c4c402
+03c3c3c3c3c3c3c3cc4c4c4c4c4c4c4c402
+03c3c3c3c3c3c3c3cc4c4c4c4c4c4c4c402
+03c3c3c3c3c3c3c3cc4c4c4c4c4c4c4c402
+03c3c3c3c3c3c3c3cc4c4c4c4c4c4c4c402
+03c3c3c3c3c3c3c3cc4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+03c3c3c3c3c3c3c3cc4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+03c3c3c3c3c3c3c3cc4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
+0c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
 1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
 1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
 1c4c4c4c4c4c4c4c4c4c4c4c4c4c4c4c402
@@ -3330,6 +3755,23 @@
 02fe2021dfe3afcc804009daf0000000074d70000079803
 02ee2021dfe3ffcc004009eae0000000074e70000079903
 031e2021dfe37fdc604009fb10000000074f70000079a03
+030e2021dfe3bfcc40400a0b0000000007fd70000084803
+030e2021dfe3bfcc40400a1b00000000085170000089c03
+030e2021dfe3bfcc40400a2b00000000085270000089d03
+030e2021dfe3bfcc40400a3b00000000085370000089e03
+030e2021dfe3bfcc40400a4b00000000085470000089f03
+030e2021dfe3bfcc40400a5b0000000008557000008a003
+030e2021dfe3bfcc40400a6b0000000008567000008a103
+030e2021dfe3bfcc40400a7b0000000008577000008a203
+030e2021dfe3bfcc40400a8b0000000008587000008a303
+030e2021dfe3bfcc40400a9b0000000008597000008a403
+030e2021dfe3bfcc40400aab00000000085a7000008a503
+030e2021dfe3bfcc40400abb00000000085b7000008a603
+030e2021dfe3bfcc40400acb00000000085c7000008a703
+030e2021dfe3bfcc40400adb00000000085d7000008a803
+030e2021dfe3bfcc40400aeb00000000085e7000008a903
+030e2021dfe3bfcc40400afb0000000008f270000093d03
+030e2021dfe3bfcc40401b0b00000000094670000099103
 00000000ffffffff00000000f9310fff001001000000000000003404
 00000000ffffffff00000000660f1dfe001701000000000000007304
 00000000ffffffff000000006cd0e20200180100000000000000b204
@@ -3341,7 +3783,14 @@
 00000000ffffffff000000000000000000080400000000000005f204
 00000000ffffffff0000000700000000000904000000000000063104
 00000000ffffffff0000006c0000000000080400000000000007c004
-00000000ffffffff000000000000000000090400000000000007ff04
+00000000ffffffff000001000000000000090400000000000007ff04
+00000000ffffffff0000000100000000000904000000000000085304
+00000000ffffffff0000000f0000000000090400000000000008b504
+00000000ffffffff0000006c0000000000080400000000000008f404
+00000000ffffffff0000021000000000000904000000000000094804
+00000000ffffffff0000021000000000000904000000000000099c04
+00000000ffffffff0000006d0000000000080400000000000009db04
+00000000ffffffff00000100000000000009040000000000000a5204
 010000000a05
 110000000a05
 ff
diff --git a/tests/cases/regcdc.hex b/tests/cases/regcdc.hex
index 5fb07f1..5eeb925 100644
--- a/tests/cases/regcdc.hex
+++ b/tests/cases/regcdc.hex
@@ -3300,7 +3300,7 @@
 00000000ffffffff0000071400000000001724000000000000052e04
 00000000ffffffff0000000000000000001814000000000000056d04
 00000000ffffffff000000000000432800180100000000000005f904
-00000000ffffffff4c54000100000000000004000000000000063804
+00000000ffffffff4c54000200000000000004000000000000063804
 00000000ffffffff000000007fb40fff001001000000000000067704
 00000000ffffffff00000000e00e13ff00170100000000000006b604
 00000000ffffffff00000000e3dcec0100180100000000000006f504
diff --git a/tests/cases/reset_main.hex b/tests/cases/reset_main.hex
index 0cedd29..4b09687 100644
--- a/tests/cases/reset_main.hex
+++ b/tests/cases/reset_main.hex
@@ -2916,7 +2916,7 @@
 00000000ffffffff000000000000002100021100000000000003ec04
 00000010ffffffff0000002100000000000224000000000000046304
 00000000ffffffff000000000000000000010400000000000004a204
-00000000ffffffff000000000000000000090400000000000004e104
+00000000ffffffff000001000000000000090400000000000004e104
 00000000ffffffff0000000000000000000804000000000000052004
 00000000ffffffff0000000000000000000404000000000000055f04
 00000000ffffffff0000000000000000001004000000000000059e04
@@ -2928,7 +2928,7 @@
 00000000ffffffff000000007f98093c000301000000000000084504
 00000000ffffffff000000000000000000080400000000000008ed04
 00000000ffffffff0000000000000000001704000000000000092c04
-00000000ffffffff0000000000000000000904000000000000096b04
+00000000ffffffff0000010000000000000904000000000000096b04
 00000000ffffffff000000000000000000030400000000000009aa04
 00000000ffffffff000000000000000000040400000000000009e904
 010000000a05
diff --git a/tests/cases/reset_reg.hex b/tests/cases/reset_reg.hex
index 52a729b..6be56e3 100644
--- a/tests/cases/reset_reg.hex
+++ b/tests/cases/reset_reg.hex
@@ -3433,7 +3433,7 @@
 00000000ffffffff0000000000001902001701000000000000040f04
 00000000ffffffff0000190200000000001704000000000000047f04
 00000000ffffffff000008000000000000110400000000000004d304
-00000000ffffffff4c54000100000000000004000000000000051904
+00000000ffffffff4c54000200000000000004000000000000051904
 00000000ffffffff0000000100000000000104000000000000055804
 00000000ffffffff0000001000000000000204000000000000059704
 00000000ffffffff000000000000000000030400000000000005d604
@@ -3445,7 +3445,7 @@
 00000000ffffffff0000000000000000101004000000000000075004
 00000000ffffffff0000000000000000ffff04000000000000078f04
 00000000ffffffff000000000000000000000100000000000007ce04
-00000000ffffffff4c54000100000000000004000000000000080d04
+00000000ffffffff4c54000200000000000004000000000000080d04
 00000000ffffffff00000000ffffffff000f01000000000000084c04
 00000000ffffffff0000000000000000000f04000000000000088b04
 00000000ffffffff000000000000000500020100000000000008ca04
diff --git a/tests/cases/workload.hex b/tests/cases/workload.hex
index a44d6ed..3f0ae0c 100644
--- a/tests/cases/workload.hex
+++ b/tests/cases/workload.hex
@@ -5983,7 +5983,7 @@
 00000000ffffffff00000000d97ed0cf0003010000000000000fd104
 00000000ffffffff0000000000000001000101000000000000104f04
 00000000ffffffff00000000360c351b000301000000000000108e04
-00000000ffffffff4c5400010000000000000400000000000010cd04
+00000000ffffffff4c5400020000000000000400000000000010cd04
 00000000ffffffff0000000100000000000104000000000000110c04
 010000000a05
 110000000a05
