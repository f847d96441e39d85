Equivalent: rails_beat loses its clear, but beat_rails is cleared by rst_h from the first clk_h edge after a release or a scan exit (E4), rails_beat follows at E5, and rst_main holds rails clear until E16.
--- a/rtl/rre_regs.sv
+++ b/rtl/rre_regs.sv
@@ -357,11 +357,7 @@
   // RAILS: each sent beat's rail positions come over from clk_h and are added once, in the cycle in
   // which the output unit counts the beat itself. Saturating, the write wins over a beat.
   always_ff @(posedge clk_eq) begin
-    if (rst_main) begin
-      rails_beat <= '0;
-    end else begin
-      rails_beat <= beat_rails;
-    end
+    rails_beat <= beat_rails;
   end
 
   assign rails_add = h_phase ? 3'd0 : rails_beat;
