Mutant: each beat is added in the clk_eq cycle with h_phase high, one cycle late, where a write can meet it; the ports see the same counts, so only the assertion in rre_regs catches it
--- a/rtl/rre_regs.sv
+++ b/rtl/rre_regs.sv
@@ -364,7 +364,7 @@
     end
   end
 
-  assign rails_add = h_phase ? 3'd0 : rails_beat;
+  assign rails_add = h_phase ? rails_beat : 3'd0;
   assign rails_sum = {1'b0, rails} + 17'(rails_add);
 
   always_ff @(posedge clk_eq) begin
