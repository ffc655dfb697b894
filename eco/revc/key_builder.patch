--- a/rtl/key_builder/key_builder.sv
+++ b/rtl/key_builder/key_builder.sv
@@ -57,6 +57,7 @@
   logic         delay1_valid;
   logic [511:0] delay1_data;
   logic         delay1_sideband;
+  logic [5:0]   delay1_profile;
 
   clock_gate u_delay1_gate (
     .clk       (clk),
@@ -74,6 +75,13 @@
     delay1_sideband <= input_sideband;
   end
 
+  // The two profile ID stages run on the free-running clock, where the layout
+  // has its spare flops. Every lookup moves one stage a cycle and the edge 0
+  // register holds the ID between lookups, so they need no enable.
+  always_ff @(posedge clk) begin
+    delay1_profile <= input_profile;
+  end
+
   // PROFILE WRITE
   // A write is taken only after cfg_valid has been seen low, so one request
   // held across cfg_done is never written twice.
@@ -118,6 +126,7 @@
   logic [PROFILE_USED-1:0] profile;
   logic                    zero_l4;
   logic [PROFILE_USED-1:0] profile_next;
+  logic [5:0]              shared_profile;
 
   clock_gate u_delay2_gate (
     .clk       (clk),
@@ -141,6 +150,14 @@
     for (int key_byte = 28; key_byte < KEY_BYTES; key_byte++) begin
       profile_next[7*key_byte + 6] = profile_read[7*key_byte + 6] & ~zero_l4;
     end
+    profile_next[7*27 + 6] = profile_read[7*27 + 6] & ~profile_read[PROFILE_USED+1];
+  end
+
+  // PROFILE ID IN KEY BYTE 27
+  // Profile bit 225 lets profiles share a table. Key byte 27 then carries the
+  // lookup's own profile ID, and its crossbar byte is disabled above.
+  always_ff @(posedge clk) begin
+    shared_profile <= profile_read[PROFILE_USED+1] ? delay1_profile : 6'b0;
   end
 
   always_ff @(posedge delay2_clk) begin
@@ -152,6 +169,7 @@
   // Each bit plane b holds bit b of every vector byte, and all eight planes
   // share the key byte's source select.
   logic [VECTOR_BYTES-1:0] vector_plane [8];
+  logic [255:0]            crossbar_key;
   logic [255:0]            key_next;
 
   for (genvar plane = 0; plane < 8; plane++) begin : g_plane
@@ -168,10 +186,12 @@
     assign enable = profile[7*key_byte + 6];
 
     for (genvar plane = 0; plane < 8; plane++) begin : g_plane
-      assign key_next[8*key_byte + plane] = enable & vector_plane[plane][source];
+      assign crossbar_key[8*key_byte + plane] = enable & vector_plane[plane][source];
     end
   end
 
+  assign key_next = {crossbar_key[255:222], crossbar_key[221:216] | shared_profile, crossbar_key[215:0]};
+
   // EDGE 3: KEY REGISTER
   logic key_clk;
 
@@ -191,11 +211,11 @@
   end
 
   // SCAN AND UNUSED INPUTS
-  // Reserved profile bits 225 to 255 are left open. Chains are stitched after
+  // Reserved profile bits 226 to 255 are left open. Chains are stitched after
   // placement.
-  logic [34:0] unused;
+  logic [33:0] unused;
 
-  assign unused = {scan_in, profile_read[255:PROFILE_USED+1]};
+  assign unused = {scan_in, profile_read[255:PROFILE_USED+2]};
   assign scan_out = 4'b0;
 
 endmodule
