--- a/rtl/partition_bank.sv
+++ b/rtl/partition_bank.sv
@@ -111,7 +111,10 @@
     end
   end
 
-  assign wins = update_depth < stored[63:32];
+  // Take the smaller {depth, prim} pair, so that equal depths resolve to the
+  // lower primitive ID whatever the order in which the records arrived.
+  assign wins = update_depth < stored[63:32]
+             || update_depth == stored[63:32] && update_prim < stored[31:0];
   assign result = wins ? {update_depth, update_prim} : stored;
 
   // Keep the two words last updated
