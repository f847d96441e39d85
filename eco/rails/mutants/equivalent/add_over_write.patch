Equivalent: the saturated add goes ahead of the write, but write_rails is high only in a cycle with h_phase high, in which nothing is added and rails_sum cannot carry.
--- a/rtl/rre_regs.sv
+++ b/rtl/rre_regs.sv
@@ -368,10 +368,10 @@
   always_ff @(posedge clk_eq) begin
     if (rst_main) begin
       rails <= '0;
-    end else if (write_rails) begin
-      rails <= write_data;
     end else if (rails_sum[16]) begin
       rails <= 16'hffff;
+    end else if (write_rails) begin
+      rails <= write_data;
     end else begin
       rails <= rails_sum[15:0];
     end
