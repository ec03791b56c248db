# ============================================================================
# stepping_b.patch : stepping B victim choice of the lookup loop
# ============================================================================
--- a/rtl/lookup_loop.sv
+++ b/rtl/lookup_loop.sv
@@ -121,15 +121,19 @@
   end
 
   // --------------------------------------------------------------------------
-  // Candidates, in parallel with the tag compare
+  // Candidates among the lines that the group does not hit
   // --------------------------------------------------------------------------
+  // The hit lines leave the replaceable set before the ranker, so that miss m
+  // takes candidate m as in the base revision and no hit is ever replayed.
+  // The hits come from the register of the per-line hits, so the ranker
+  // still starts from registers.
   logic [4:1]                       available;
   logic [CANDIDATES-1:0][LINES-1:0] candidate;
   logic [CANDIDATES-1:0][LINES-1:0] after;
   logic [CANDIDATES-1:0][4:0]       candidate_slot;
 
   candidate_ranker u_candidate_ranker (
-    .replaceable (replaceable),
+    .replaceable (replaceable & ~line_hit),
     .at_or_after (at_or_after),
     .candidate   (candidate),
     .available   (available),
