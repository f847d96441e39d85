Mutant: the add loses its h_phase qualifier, so each beat is added in both clk_eq cycles of its clk_h cycle
--- a/rtl/rre_regs.sv
+++ b/rtl/rre_regs.sv
@@ -364,7 +364,7 @@
     end
   end
 
-  assign rails_add = h_phase ? 3'd0 : rails_beat;
+  assign rails_add = rails_beat;
   assign rails_sum = {1'b0, rails} + 17'(rails_add);
 
   always_ff @(posedge clk_eq) begin
