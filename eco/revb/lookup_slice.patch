--- a/rtl/lookup_slice/lookup_slice.sv
+++ b/rtl/lookup_slice/lookup_slice.sv
@@ -489,6 +489,17 @@
     end
   end
 
+  // UNCORRECTABLE ROW AS A MISS
+  // The row is trusted as a whole or not at all, so a clean match in the
+  // other entry is dropped as well.
+  logic        result_hit10;
+  logic [8:0]  result_index10;
+  logic [15:0] result_pointer10;
+
+  assign result_hit10 = hit10 & ~error10;
+  assign result_index10 = index10 & {9{~error10}};
+  assign result_pointer10 = pointer10 & {16{~error10}};
+
   // EDGE 11: RESULT REGISTER
   logic result_clk;
 
@@ -506,10 +517,10 @@
       res_index <= '0;
       res_pointer <= '0;
     end else begin
-      res_hit <= hit10;
+      res_hit <= result_hit10;
       res_error <= error10;
-      res_index <= index10;
-      res_pointer <= pointer10;
+      res_index <= result_index10;
+      res_pointer <= result_pointer10;
     end
   end
 
