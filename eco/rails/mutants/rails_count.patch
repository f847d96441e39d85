Mutant: the rail count of a beat leaves out its top position, out_data[31:24]
--- a/rtl/rre_output.sv
+++ b/rtl/rre_output.sv
@@ -222,8 +222,7 @@
     if (rst_h | ~(out_valid_q & out_ready)) begin
       beat_rails <= '0;
     end else begin
-      beat_rails <= 3'(rail(out_data[7:0])) + 3'(rail(out_data[15:8])) + 3'(rail(out_data[23:16]))
-                    + 3'(rail(out_data[31:24]));
+      beat_rails <= 3'(rail(out_data[7:0])) + 3'(rail(out_data[15:8])) + 3'(rail(out_data[23:16]));
     end
   end
 
