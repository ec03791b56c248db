# ============================================================================
# stepping_b.patch : stepping B victim choice of the lookup loop
# ============================================================================
--- a/rtl/lookup_loop.sv
+++ b/rtl/lookup_loop.sv
@@ -149,20 +149,28 @@
   end
 
   // --------------------------------------------------------------------------
-  // Victims: miss m takes candidate m
+  // Victims: miss m takes the m-th candidate that the group does not hit
   // --------------------------------------------------------------------------
   logic [3:0][CANDIDATES-1:0] miss_candidate;
   logic [CANDIDATES-1:0]      taken;
   logic                       victims_short;
+  logic [CANDIDATES-1:0]      survivor;
+  logic [CANDIDATES-1:0][2:0] survivor_rank;
+  logic [2:0]                 survivors;
 
   always_comb begin
-    for (int order = 0; order < 4; order++) begin
-      miss_candidate[order] = CANDIDATES'(1) << order;
+    survivors = 3'd0;
+    for (int index = 0; index < CANDIDATES; index++) begin
+      survivor[index]      = available[index + 1] & ~(|candidate_hit[index]);
+      survivor_rank[index] = survivors;
+      survivors            = survivors + 3'(survivor[index]);
     end
-    victims_short = 1'b0;
-    for (int count = 1; count <= 4; count++) begin
-      victims_short = victims_short | (misses_at_least[count] & ~available[count]);
+    for (int order = 0; order < 4; order++) begin
+      for (int index = 0; index < CANDIDATES; index++) begin
+        miss_candidate[order][index] = survivor[index] & (survivor_rank[index] == 3'(order));
+      end
     end
+    victims_short = (miss_total > survivors);
   end
 
   always_comb begin
