Mutant: a beat counts with out_valid alone, so a beat held under backpressure counts at every clk_h edge
--- a/rtl/rre_output.sv
+++ b/rtl/rre_output.sv
@@ -219,7 +219,7 @@
   endfunction
 
   always_ff @(posedge clk_h) begin
-    if (rst_h | ~(out_valid_q & out_ready)) begin
+    if (rst_h | ~out_valid_q) begin
       beat_rails <= '0;
     end else begin
       beat_rails <= 3'(rail(out_data[7:0])) + 3'(rail(out_data[15:8])) + 3'(rail(out_data[23:16]))
