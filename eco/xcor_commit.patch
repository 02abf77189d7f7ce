# ------------------------------------------------------------------
# xcor_commit.patch    Flag window ECO in the frame decision
# ------------------------------------------------------------------

--- a/rtl/xcor_commit.sv
+++ b/rtl/xcor_commit.sv
@@ -25,13 +25,22 @@
   // Frame decision
   // ---------------------------------------------------------------------------
 
+  // A flag drops its input in its own frame and the next two. Integration
+  // ends leave the held flags alone, so a window carries into the next
+  // integration, and only rst_n clears them.
   logic [INPUTS-1:0] dropped;
+  logic [INPUTS-1:0] flagged_last;
+  logic [INPUTS-1:0] flagged_before_last;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      dropped <= '0;
+      dropped             <= '0;
+      flagged_last        <= '0;
+      flagged_before_last <= '0;
     end else if (flag_valid) begin
-      dropped <= flags;
+      dropped             <= flags | flagged_last | flagged_before_last;
+      flagged_last        <= flags;
+      flagged_before_last <= flagged_last;
     end
   end
 
