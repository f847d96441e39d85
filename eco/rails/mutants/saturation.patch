Mutant: the count wraps past 0xffff instead of saturating
--- a/rtl/rre_regs.sv
+++ b/rtl/rre_regs.sv
@@ -370,8 +370,6 @@
       rails <= '0;
     end else if (write_rails) begin
       rails <= write_data;
-    end else if (rails_sum[16]) begin
-      rails <= 16'hffff;
     end else begin
       rails <= rails_sum[15:0];
     end
