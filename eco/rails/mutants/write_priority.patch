Mutant: a saturated count holds over a write, so a write at 0xffff is lost
--- a/rtl/rre_regs.sv
+++ b/rtl/rre_regs.sv
@@ -368,7 +368,7 @@
   always_ff @(posedge clk_eq) begin
     if (rst_main) begin
       rails <= '0;
-    end else if (write_rails) begin
+    end else if (write_rails & (rails != 16'hffff)) begin
       rails <= write_data;
     end else if (rails_sum[16]) begin
       rails <= 16'hffff;
