--- a/rtl/top/sync_control.sv
+++ b/rtl/top/sync_control.sv
@@ -157,6 +157,19 @@
     end
   end
 
+  // Check that a flush holds the control in idle or search. A core reset
+  // sets both, and the check waits for one, since a simulation may start
+  // from random register values.
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      reset_seen <= 1'b1;
+    end else if (reset_seen && ctrl_flush) begin
+      assert (state == IDLE || state == SEARCH);
+    end
+  end
+
   // Offsets of the reference
   logic [10:0] peak_lag;
   logic [23:0] edge_base;
@@ -292,7 +305,7 @@
         end
 
         SEARCH: begin
-          if (metric_valid && metric_plateau) begin
+          if (metric_valid && metric_plateau && !ctrl_flush) begin
             state         <= PLATEAU;
             plateau_step  <= COUNT;
             plateau_count <= 10'd1;
