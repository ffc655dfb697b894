--- a/rtl/key_builder/key_builder.sv
+++ b/rtl/key_builder/key_builder.sv
@@ -33,6 +33,7 @@
   logic         input_valid;
   logic [511:0] input_data;
   logic [5:0]   input_profile;
+  logic         input_sideband;
 
   clock_gate u_input_gate (
     .clk       (clk),
@@ -48,12 +49,14 @@
   always_ff @(posedge input_clk) begin
     input_data <= lfv_data;
     input_profile <= lfv_profile;
+    input_sideband <= lfv_sideband;
   end
 
   // EDGE 1: FIRST VECTOR DELAY
   logic         delay1_clk;
   logic         delay1_valid;
   logic [511:0] delay1_data;
+  logic         delay1_sideband;
 
   clock_gate u_delay1_gate (
     .clk       (clk),
@@ -68,6 +71,7 @@
 
   always_ff @(posedge delay1_clk) begin
     delay1_data <= input_data;
+    delay1_sideband <= input_sideband;
   end
 
   // PROFILE WRITE
@@ -112,6 +116,8 @@
   logic                    delay2_valid;
   logic [511:0]            delay2_data;
   logic [PROFILE_USED-1:0] profile;
+  logic                    zero_l4;
+  logic [PROFILE_USED-1:0] profile_next;
 
   clock_gate u_delay2_gate (
     .clk       (clk),
@@ -124,9 +130,22 @@
     delay2_valid <= reset_n & delay1_valid;
   end
 
+  // L4 PORTS OF A NON-FIRST FRAGMENT
+  // Key bytes 28 to 31 are zeroed by clearing their enables as the profile is
+  // registered, where the SRAM read leaves time, rather than behind the
+  // crossbar. Profile bit 224 arms the rule.
+  assign zero_l4 = delay1_sideband & profile_read[PROFILE_USED];
+
+  always_comb begin
+    profile_next = profile_read[PROFILE_USED-1:0];
+    for (int key_byte = 28; key_byte < KEY_BYTES; key_byte++) begin
+      profile_next[7*key_byte + 6] = profile_read[7*key_byte + 6] & ~zero_l4;
+    end
+  end
+
   always_ff @(posedge delay2_clk) begin
     delay2_data <= delay1_data;
-    profile <= profile_read[PROFILE_USED-1:0];
+    profile <= profile_next;
   end
 
   // CROSSBAR
@@ -172,12 +191,11 @@
   end
 
   // SCAN AND UNUSED INPUTS
-  // The reserved profile bits and lfv_sideband are left open. Profile bit 224
-  // and lfv_sideband are kept for the planned change that zeroes the L4 key
-  // bytes of a non-first fragment. Chains are stitched after placement.
-  logic [36:0] unused;
+  // Reserved profile bits 225 to 255 are left open. Chains are stitched after
+  // placement.
+  logic [34:0] unused;
 
-  assign unused = {lfv_sideband, scan_in, profile_read[255:PROFILE_USED]};
+  assign unused = {scan_in, profile_read[255:PROFILE_USED+1]};
   assign scan_out = 4'b0;
 
 endmodule
