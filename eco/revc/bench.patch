--- a/tb/atcam_tb.sv
+++ b/tb/atcam_tb.sv
@@ -33,6 +33,9 @@
   // bytes 28 to 31 are zero on a non-first fragment under profile bit 224.
   localparam bit REVISION_B = 1'b1;
 
+  // Revision C: key byte 27 carries the profile ID under profile bit 225
+  localparam bit REVISION_C = 1'b1;
+
   // The revb_ecc run repeats both ECC sweeps of revision A, so the vector
   // limits are twice revision A's.
   localparam int MAX_RING = 16384;
@@ -191,7 +194,8 @@
     $readmemh({stem, "_ring.hex"}, ring_mem);
     $readmemh({stem, "_lookup.hex"}, lookup_mem);
     $readmemh({stem, "_expect.hex"}, expect_mem);
-    if (REVISION_B && test_name.substr(0, 4) != "revb_") read_revision_b_delta();
+    if (REVISION_B && test_name.substr(0, 4) != "revb_" && test_name.substr(0, 4) != "revc_") read_delta("revb");
+    if (REVISION_C && test_name.substr(0, 4) != "revc_") read_delta("revc");
 
     first = 0;
     for (int i = 0; i < ring_count; i++) begin
@@ -221,29 +225,31 @@
     end
   endtask
 
-  // A run of revision A keeps its vectors in revision B, and the expected
-  // results that differ replace their lines of the expect file.
-  task automatic read_revision_b_delta();
+  // A run of an earlier revision keeps its vectors in a later one, and the
+  // expected results that each later revision changes replace their lines of
+  // the expect file, revision B's before revision C's.
+  task automatic read_delta(input string revision);
     int count;
     delta_mem[0] = '1;
-    $readmemh({"tests/cases/revb_", test_name, "_delta.hex"}, delta_mem);
+    $readmemh({"tests/cases/", revision, "_", test_name, "_delta.hex"}, delta_mem);
     if (delta_mem[0] === '1) begin
-      fail({"no revision B expectations for run ", test_name});
+      fail({"no ", revision, " expectations for run ", test_name});
       return;
     end
     count = int'(delta_mem[0][31:0]);
     if (count > MAX_LOOKUPS * MAX_STATES) begin
-      fail($sformatf("%0d revision B expectations, beyond the bench's limits", count));
+      fail($sformatf("%0d %s expectations, beyond the bench's limits", count, revision));
       return;
     end
     for (int i = 1; i <= count; i++) begin
       if (delta_mem[i][159:128] >= lookup_count * states) begin
-        fail($sformatf("revision B expectation for line %0d of %0d", delta_mem[i][159:128], lookup_count * states));
+        fail($sformatf("%s expectation for line %0d of %0d", revision, delta_mem[i][159:128],
+                       lookup_count * states));
         return;
       end
       expect_mem[delta_mem[i][159:128]] = delta_mem[i][127:0];
     end
-    $display("revision B: %0d expected results differ from revision A", count);
+    $display("%s: %0d expected results differ from the revision before", revision, count);
   endtask
 
   // LOOKUP STATES
@@ -1495,6 +1501,7 @@
       "entry_reset": run_entry_reset();
       "revb_ecc": run_revb_ecc();
       "revb_l4": run_revb_l4();
+      "revc_share": run_in_steps(19);
       default: fail({"unknown run ", test_name});
     endcase
     if (issued_total == 0 || results_total == 0) fail("no lookups were checked");
--- a/tb/key_builder_tb.sv
+++ b/tb/key_builder_tb.sv
@@ -15,6 +15,9 @@
   localparam int L4_LOOKUPS = 4;          // lookups of each profile and sideband
   localparam int ALTERNATIONS = 32;       // lookups of each alternating pair
 
+  // Revision C: key byte 27 carries the profile ID under profile bit 225
+  localparam bit REVISION_C = 1'b1;
+
   // DUT
   logic clk = 1'b0;
   logic rst_n = 1'b0;
@@ -87,12 +90,13 @@
   logic [255:0] profile_model [64];
 
   function automatic logic [255:0] key_of(input logic [255:0] profile, input logic [511:0] data,
-                                          input logic sideband);
+                                          input logic sideband, input logic [5:0] profile_id);
     logic [255:0] key;
     for (int k = 0; k < 32; k++) begin
       key[8*k +: 8] = profile[7*k + 6] ? data[8*profile[7*k +: 6] +: 8] : 8'd0;
     end
     if (REVISION_B && sideband && profile[224]) key[255:224] = '0;
+    if (REVISION_C && profile[225]) key[223:216] = {2'b00, profile_id};
     return key;
   endfunction
 
@@ -144,7 +148,7 @@
     lfv_sideband = sideband < 0 ? 1'($urandom()) : 1'(sideband);
     if (valid && rst_n) begin
       expected_valid[cycle + KEY_LATENCY] = 1'b1;
-      expected_key[cycle + KEY_LATENCY] = key_of(profile_model[profile], lfv_data, lfv_sideband);
+      expected_key[cycle + KEY_LATENCY] = key_of(profile_model[profile], lfv_data, lfv_sideband, profile);
     end
   endtask
 
@@ -297,11 +301,51 @@
     idle(KEY_LATENCY + 1);
   endtask
 
+  // REVISION C
+  // Profiles 21, 42, 63 and 0 share one layout with bit 225 set, so that
+  // their keys differ in byte 27 alone, and profiles 12 and 51 have it with
+  // bit 225 clear. The layout enables byte 27, so a crossbar byte that is
+  // not cleared shows. Bit 224 is set in every other profile.
+  task automatic run_revc_share();
+    logic [255:0] layout;
+    logic [5:0] ids [6] = '{6'd21, 6'd42, 6'd63, 6'd0, 6'd12, 6'd51};
+    layout = random_profile();
+    for (int k = 27; k < 32; k++) layout[7*k + 6] = 1'b1;
+    for (int p = 0; p < 6; p++) begin
+      layout[225] = p < 4;
+      layout[224] = p % 2;
+      write_profile(ids[p], layout, 0);
+    end
+
+    // Each profile at both sideband levels, then every ordered pair back to back
+    for (int p = 0; p < 6; p++)
+      for (int sideband = 0; sideband < 2; sideband++) repeat (L4_LOOKUPS) drive(1'b1, ids[p], sideband);
+    for (int first = 0; first < 6; first++)
+      for (int second = 0; second < 6; second++)
+        if (second != first) begin
+          drive(1'b1, ids[first]);
+          drive(1'b1, ids[second]);
+        end
+    idle(KEY_LATENCY + 1);
+
+    // Idle cycles between lookups
+    for (int n = 0; n < 4 * ALTERNATIONS; n++) drive(1'($urandom_range(0, 1)), ids[$urandom_range(0, 5)]);
+    idle(KEY_LATENCY + 1);
+
+    // Profile 42 leaves the shared table and profile 12 joins it, then both
+    // return, each write in one idle cycle between lookups
+    rewrite_between_lookups(6'd42, profile_model[42] & ~(256'(1) << 225));
+    rewrite_between_lookups(6'd12, profile_model[12] | 256'(1) << 225);
+    rewrite_between_lookups(6'd42, profile_model[42] | 256'(1) << 225);
+    rewrite_between_lookups(6'd12, profile_model[12] & ~(256'(1) << 225));
+    idle(KEY_LATENCY + 1);
+  endtask
+
   // MAIN
   initial begin
     int count;
     void'($value$plusargs("test=%s", test_name));
-    if (test_name != "cfg" && test_name != "revb_l4") fail({"unknown run ", test_name});
+    if (test_name != "cfg" && test_name != "revb_l4" && test_name != "revc_share") fail({"unknown run ", test_name});
     repeat (RESET_CYCLES) @(negedge clk);
     rst_n = 1'b1;
     @(negedge clk);
@@ -309,8 +353,9 @@
     keys_checked = 1'b1;
     idle(2);
 
-    if (test_name == "revb_l4") begin
-      run_revb_l4();
+    if (test_name == "revb_l4" || test_name == "revc_share") begin
+      if (test_name == "revb_l4") run_revb_l4();
+      else run_revc_share();
       $display("%0d keys checked, %0d profile writes", keys_seen, done_count);
       if (keys_seen < 200) fail("too few keys checked");
       if (failures == 0) $display("BENCH PASS");
