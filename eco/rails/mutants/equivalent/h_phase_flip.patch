Equivalent: a beat from clk_h edge E is added at E+3 rather than E+2. A write lands at Q+3 and replaces the beat from Q either way, a read samples at H+6 and holds the beats up to H+2 either way, and the add is one per clk_h cycle.
--- a/rtl/rre_regs.sv
+++ b/rtl/rre_regs.sv
@@ -363,7 +363,7 @@
     end
   end
 
-  assign rails_sum = {1'b0, rails} + 17'(h_phase ? 3'd0 : rails_beat);
+  assign rails_sum = {1'b0, rails} + 17'(h_phase ? rails_beat : 3'd0);
 
   always_ff @(posedge clk_eq) begin
     if (rst_main) begin
