Mutant: rails_beat is also cleared while a soft reset is active, so a beat sent just before the reset is lost
--- a/rtl/rre_regs.sv
+++ b/rtl/rre_regs.sv
@@ -356,7 +356,7 @@
   // RAILS: each sent beat's rail positions come over from clk_h and are added once, in the cycle in
   // which the output unit counts the beat itself. Saturating, the write wins over a beat.
   always_ff @(posedge clk_eq) begin
-    if (rst_main) begin
+    if (rst_main | soft_active) begin
       rails_beat <= '0;
     end else begin
       rails_beat <= beat_rails;
