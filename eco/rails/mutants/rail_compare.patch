Mutant: the rail compare takes 0x7e for 127
--- a/rtl/rre_output.sv
+++ b/rtl/rre_output.sv
@@ -215,7 +215,7 @@
 
   // Rail positions of each sent beat, for RAILS
   function automatic logic rail(logic [7:0] position);
-    return (position == 8'h80) | (position == 8'h7f);
+    return (position == 8'h80) | (position == 8'h7e);
   endfunction
 
   always_ff @(posedge clk_h) begin
