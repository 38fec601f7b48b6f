diff --git a/model/clic_model.py b/model/clic_model.py
index e79fa38..2f2ff51 100644
--- a/model/clic_model.py
+++ b/model/clic_model.py
@@ -497,7 +497,10 @@ class Clic:
 
     def ring_write(self, address, value):
         if address == ADDRESS_PASSES:
+            # Bits 1:0 of 0 set one pass and the configuration error flag.
             self.registers["passes"] = (value & 3) or 1
+            if not value & 3:
+                self.status |= STATUS_CONFIGURATION
         elif address == ADDRESS_BLEND:
             self.registers["blend"] = value & 7
         elif address == ADDRESS_ENABLE:
diff --git a/model/gen_cases.py b/model/gen_cases.py
index cc649f3..078075c 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -576,6 +576,8 @@ def ring():
         case.ring_write(address, value)
         case.ring_read(address)
     case.ring_read(ADDRESS_STATUS)
+    case.ring_write(ADDRESS_STATUS, STATUS_CONFIGURATION)
+    case.ring_read(ADDRESS_STATUS)
 
     for address, value in ((ADDRESS_PRB, 0), (ADDRESS_PRB, 274), (ADDRESS_PRB, 511)):
         case.ring_write(address, value)
diff --git a/rtl/ring_node.v b/rtl/ring_node.v
index 95e117c..1d4995a 100644
--- a/rtl/ring_node.v
+++ b/rtl/ring_node.v
@@ -95,6 +95,7 @@ module ring_node #(
     wire        write_prb;
     wire        write_status;
     wire        write_refused;
+    wire        write_altered;
     wire [2:0]  status_clear;
     wire        marker_rise;
 
@@ -250,6 +251,9 @@ module ring_node #(
     assign commit = write_access & (address == ADDRESS_COMMIT);
     assign write_refused = write_access & ~write_passes & ~write_blend & ~write_enable & ~write_prb & ~write_status & ~commit;
 
+    // A PASSES write of 0 still sets one pass, and is flagged as an altered write.
+    assign write_altered = write_passes & (write_value[1:0] == 2'd0);
+
     always @(posedge ring_clk) begin
         if (ring_rst) begin
             reg_passes <= 2'd2;
@@ -307,7 +311,7 @@ module ring_node #(
         end else begin
             marker_flag <= marker_rise | (marker_flag & ~status_clear[0]);
             frame_flag <= cut | extra | (frame_flag & ~status_clear[1]);
-            config_flag <= write_refused | (config_flag & ~status_clear[2]);
+            config_flag <= write_refused | write_altered | (config_flag & ~status_clear[2]);
         end
     end
 
diff --git a/tb/clic_tb.sv b/tb/clic_tb.sv
index ae10ecc..00ede4b 100644
--- a/tb/clic_tb.sv
+++ b/tb/clic_tb.sv
@@ -225,9 +225,13 @@ function automatic bit file_exists(input string path);
 endfunction
 
 // Sentinels of all ones show a file shorter than counts.hex says.
+// A copy of the project may keep its cases elsewhere (+cases=FOLDER/).
 task automatic load_case();
   string folder;
-  folder = {"tests/cases/", case_name};
+  string cases;
+  cases = "tests/cases/";
+  void'($value$plusargs("cases=%s", cases));
+  folder = {cases, case_name};
   foreach (counts[i])
     counts[i] = '1;
   if (!file_exists({folder, "/counts.hex"}) || !file_exists({folder, "/stim.hex"})
@@ -1492,6 +1496,80 @@ task automatic ring_frame_checks();
   wait_ring_idle("defaults after a ring reset");
 endtask
 
+// Write PASSES from another legal value, with the configuration flag cleared
+// between the two writes, and check the value read back and the flag.
+task automatic passes_write_check(input logic [15:0] value, input logic [15:0] expected, input logic flag);
+  logic [15:0] first_value;
+  first_value = (expected == 16'd3) ? 16'd2 : 16'd3;
+  void'(queue_frame(8'd0, 1'b1, REG_PASSES, first_value, 1'b0, 16'h0000, TAG_NONE));
+  void'(queue_frame(8'd0, 1'b1, REG_STATUS, 16'h0004, 1'b0, 16'h0000, TAG_NONE));
+  void'(queue_frame(8'd0, 1'b1, REG_PASSES, value, 1'b0, 16'h0000, TAG_NONE));
+  void'(queue_frame(8'd0, 1'b0, REG_PASSES, 16'h0000, 1'b1, expected, TAG_NONE));
+  wait_ring_idle($sformatf("a PASSES write of %h", value));
+  expect_status_bit(2, flag, $sformatf("after a PASSES write of %h", value));
+endtask
+
+// A PASSES write whose bits 1:0 are 0 sets one pass and the configuration
+// flag, alone and in the frames beside a PRB write.
+task automatic passes_zero_checks();
+  note("PASSES writes of 0 to 3, alone and beside PRB writes");
+  wait_core_reload();
+
+  // writes whose bits 1:0 are 1 to 3 read back as written, flag clear
+  passes_write_check(16'h0001, 16'd1, 1'b0);
+  passes_write_check(16'h0002, 16'd2, 1'b0);
+  passes_write_check(16'h0003, 16'd3, 1'b0);
+  passes_write_check(16'hFFFE, 16'd2, 1'b0);
+
+  // writes whose bits 1:0 are 0 set one pass and the flag
+  passes_write_check(16'h0000, 16'd1, 1'b1);
+  passes_write_check(16'hFFFC, 16'd1, 1'b1);
+
+  // the flag holds through a write of 1 to the other bits, clears by a 1 in
+  // bit 2, and stays clear through other writes and reads, and through a
+  // PASSES write of 0 for the next node
+  ring_command(1'b1, REG_STATUS, 16'h0003, TAG_NONE);
+  expect_status_bit(2, 1'b1, "after writing 1 to bits 1:0 only");
+  ring_command(1'b1, REG_STATUS, 16'h0004, TAG_NONE);
+  expect_status_bit(2, 1'b0, "after writing 1 to the configuration flag");
+  void'(queue_frame(8'd0, 1'b0, REG_PASSES, 16'h0000, 1'b1, 16'd1, TAG_NONE));
+  void'(queue_frame(8'd0, 1'b1, REG_PASSES, 16'h0002, 1'b0, 16'h0000, TAG_NONE));
+  void'(queue_frame(8'd1, 1'b1, REG_PASSES, 16'h0000, 1'b0, 16'h0000, TAG_NONE));
+  void'(queue_frame(8'd0, 1'b0, REG_PASSES, 16'h0000, 1'b1, 16'd2, TAG_NONE));
+  void'(queue_frame(8'd0, 1'b1, REG_BLEND, 16'h0006, 1'b0, 16'h0000, TAG_NONE));
+  void'(queue_frame(8'd0, 1'b1, REG_PRB, 16'd100, 1'b0, 16'h0000, TAG_NONE));
+  void'(queue_frame(8'd0, 1'b0, REG_PRB, 16'h0000, 1'b1, 16'd100, TAG_NONE));
+  wait_ring_idle("writes after the flag's clear");
+  repeat (20) @(posedge ring_clk);
+  expect_status_bit(2, 1'b0, "in the frames after its clear");
+
+  // an illegal PRB write of 0 just before, and of 274 just after
+  void'(queue_frame(8'd0, 1'b1, REG_PRB, 16'd0, 1'b0, 16'h0000, TAG_NONE));
+  void'(queue_frame(8'd0, 1'b1, REG_PASSES, 16'h0000, 1'b0, 16'h0000, TAG_NONE));
+  void'(queue_frame(8'd0, 1'b0, REG_PRB, 16'h0000, 1'b1, 16'd100, TAG_NONE));
+  void'(queue_frame(8'd0, 1'b0, REG_PASSES, 16'h0000, 1'b1, 16'd1, TAG_NONE));
+  wait_ring_idle("PRB 0 then PASSES 0");
+  expect_status_bit(2, 1'b1, "after a PRB write of 0 then a PASSES write of 0");
+  passes_write_check(16'h0003, 16'd3, 1'b0);
+  void'(queue_frame(8'd0, 1'b1, REG_PASSES, 16'h0000, 1'b0, 16'h0000, TAG_NONE));
+  void'(queue_frame(8'd0, 1'b1, REG_PRB, 16'd274, 1'b0, 16'h0000, TAG_NONE));
+  void'(queue_frame(8'd0, 1'b0, REG_PRB, 16'h0000, 1'b1, 16'd100, TAG_NONE));
+  void'(queue_frame(8'd0, 1'b0, REG_PASSES, 16'h0000, 1'b1, 16'd1, TAG_NONE));
+  wait_ring_idle("PASSES 0 then PRB 274");
+  expect_status_bit(2, 1'b1, "after a PASSES write of 0 then a PRB write of 274");
+
+  // beside a legal PRB write only the PASSES write can set the flag
+  ring_command(1'b1, REG_STATUS, 16'h0004, TAG_NONE);
+  void'(queue_frame(8'd0, 1'b1, REG_PASSES, 16'h0000, 1'b0, 16'h0000, TAG_NONE));
+  void'(queue_frame(8'd0, 1'b1, REG_PRB, 16'd50, 1'b0, 16'h0000, TAG_NONE));
+  void'(queue_frame(8'd0, 1'b0, REG_PRB, 16'h0000, 1'b1, 16'd50, TAG_NONE));
+  void'(queue_frame(8'd0, 1'b0, REG_PASSES, 16'h0000, 1'b1, 16'd1, TAG_NONE));
+  wait_ring_idle("PASSES 0 then PRB 50");
+  expect_status_bit(2, 1'b1, "after a PASSES write of 0 then a PRB write of 50");
+  ring_command(1'b1, REG_STATUS, 16'h0004, TAG_NONE);
+  expect_status_bit(2, 1'b0, "after the last clear");
+endtask
+
 // ============================================================================
 // Workload figure
 // ============================================================================
@@ -1687,6 +1765,8 @@ initial begin : main
   wait_ring_idle("the last ring frames");
   if (test_name == "ring")
     ring_frame_checks();
+  if (test_name == "passes")
+    passes_zero_checks();
   repeat (2000) @(posedge clk);
   if (out_valid || bnd_out_valid)
     fail("a word is offered after the last expected word");
diff --git a/tests/cases/passes/stim.hex b/tests/cases/passes/stim.hex
index 5cbe9f7..f4bc9f2 100644
--- a/tests/cases/passes/stim.hex
+++ b/tests/cases/passes/stim.hex
@@ -2575,5 +2575,5 @@
 8000000000000000000000000000000000000000000000090010
 80000000000000000000000000000000000000000000000a0000
 80000000000000000000000000000000000000000000000b0000
-80000000000000000000000000000000000000000000000c0000
+80000000000000000000000000000000000000000000000c0004
 f000000000000000000000000000000000000000000000000000
diff --git a/tests/cases/ring/counts.hex b/tests/cases/ring/counts.hex
index 6bab5c6..4cdc7f2 100644
--- a/tests/cases/ring/counts.hex
+++ b/tests/cases/ring/counts.hex
@@ -1,4 +1,4 @@
 // generated by python3 model/gen_cases.py
-0000025e
+00000260
 000001e0
 00000014
diff --git a/tests/cases/ring/stim.hex b/tests/cases/ring/stim.hex
index af24b7a..bf4d21f 100644
--- a/tests/cases/ring/stim.hex
+++ b/tests/cases/ring/stim.hex
@@ -35,6 +35,8 @@
 8000000000000000000000000000000000000000000000030111
 3000000000000000000000000000000000000000000000030011
 8000000000000000000000000000000000000000000000030011
+80000000000000000000000000000000000000000000000c0004
+30000000000000000000000000000000000000000000000c0004
 80000000000000000000000000000000000000000000000c0000
 3000000000000000000000000000000000000000000000030000
 8000000000000000000000000000000000000000000000030011
diff --git a/tests/test_model.py b/tests/test_model.py
index f30515e..8c3f247 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -10,7 +10,8 @@ import sys
 
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
 
-from clic_model import (ACCUMULATOR_SCALE, QAM16, QAM64, QPSK, Clic, decode_decision, detect,
+from clic_model import (ACCUMULATOR_SCALE, ADDRESS_PASSES, ADDRESS_PRB, ADDRESS_STATUS, QAM16,
+                        QAM64, QPSK, STATUS_CONFIGURATION, Clic, decode_decision, detect,
                         matched_filter_terms, pack_entry, pack_tone,
                         reestimate_bundle, symbol_bundles, symbol_windows)
 
@@ -188,3 +189,41 @@ def test_layout_13():
     block = run_symbol(13)
     assert len(block.out_words) == 156
     assert len(block.bnd_out_words) == 7
+
+
+# ------------------------------------------------------------------------------
+#  Register ring
+# ------------------------------------------------------------------------------
+
+def test_passes_write_of_zero():
+    block = Clic()
+    for value in (1, 2, 3, 0x0005, 0xFFFE, 0xFFFF):
+        block.ring_write(ADDRESS_STATUS, STATUS_CONFIGURATION)
+        block.ring_write(ADDRESS_PASSES, value)
+        assert block.ring_read(ADDRESS_PASSES) == value & 3
+        assert block.ring_read(ADDRESS_STATUS) == 0
+    for value in (0x0000, 0x0004, 0xFFFC):
+        block.ring_write(ADDRESS_STATUS, STATUS_CONFIGURATION)
+        block.ring_write(ADDRESS_PASSES, value)
+        assert block.ring_read(ADDRESS_PASSES) == 1
+        assert block.ring_read(ADDRESS_STATUS) == STATUS_CONFIGURATION
+
+    # the flag clears only by a 1 in bit 2, and stays clear
+    block.ring_write(ADDRESS_STATUS, 0x0003)
+    assert block.ring_read(ADDRESS_STATUS) == STATUS_CONFIGURATION
+    block.ring_write(ADDRESS_STATUS, STATUS_CONFIGURATION)
+    assert block.ring_read(ADDRESS_STATUS) == 0
+    block.ring_write(ADDRESS_PASSES, 2)
+    assert block.ring_read(ADDRESS_STATUS) == 0
+
+    # beside an illegal PRB write, which keeps the old PRB
+    block.ring_write(ADDRESS_PRB, 20)
+    block.ring_write(ADDRESS_PRB, 274)
+    block.ring_write(ADDRESS_PASSES, 0)
+    assert block.ring_read(ADDRESS_PRB) == 20
+    assert block.ring_read(ADDRESS_PASSES) == 1
+    assert block.ring_read(ADDRESS_STATUS) == STATUS_CONFIGURATION
+
+    # the core takes one pass per window
+    block.commit()
+    assert block.config["passes"] == 1
