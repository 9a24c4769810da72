--- a/rtl/top/sync_control.sv
+++ b/rtl/top/sync_control.sv
@@ -157,6 +157,13 @@
     end
   end
 
+  // Check that a flush holds the control in idle or search
+  always_ff @(posedge clk) begin
+    if (!reset && ctrl_flush) begin
+      assert (state == IDLE || state == SEARCH);
+    end
+  end
+
   // Offsets of the reference
   logic [10:0] peak_lag;
   logic [23:0] edge_base;
@@ -292,7 +299,7 @@
         end
 
         SEARCH: begin
-          if (metric_valid && metric_plateau) begin
+          if (metric_valid && metric_plateau && !ctrl_flush) begin
             state         <= PLATEAU;
             plateau_step  <= COUNT;
             plateau_count <= 10'd1;
