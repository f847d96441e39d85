diff -ru a/rtl/rre.sv b/rtl/rre.sv
--- a/rtl/rre.sv
+++ b/rtl/rre.sv
@@ -132,6 +132,7 @@
   logic                 eq_valid;
   logic [15:0]          eq_data;
   logic                 beat_sent;
+  logic [2:0]           beat_rails;
 
   // Scan chains are stitched after placement
   assign scan_out = '0;
@@ -315,6 +316,7 @@
     .cap_done         (cap_done),
     .pm_busy          (pm_busy),
     .pes_drop         (pes_drop),
+    .beat_rails       (beat_rails),
     .soft_active      (soft_active),
     .learn_enable     (learn_enable),
     .learn_shift      (learn_shift),
@@ -419,6 +421,7 @@
     .eq_valid   (eq_valid),
     .eq_data    (eq_data),
     .beat_sent  (beat_sent),
+    .beat_rails (beat_rails),
     .sec_done   (sec_done),
     .eq_busy    (eq_busy),
     .out_data   (out_data),
diff -ru a/rtl/rre_output.sv b/rtl/rre_output.sv
--- a/rtl/rre_output.sv
+++ b/rtl/rre_output.sv
@@ -17,6 +17,7 @@
   input  logic        eq_valid,
   input  logic [15:0] eq_data,
   output logic        beat_sent,
+  output logic [2:0]  beat_rails,
   output logic        sec_done,
   output logic        eq_busy,
   output logic [31:0] out_data,
@@ -212,6 +213,20 @@
     end
   end
 
+  // Rail positions of each sent beat, for RAILS
+  function automatic logic rail(logic [7:0] position);
+    return (position == 8'h80) | (position == 8'h7f);
+  endfunction
+
+  always_ff @(posedge clk_h) begin
+    if (rst_h | ~(out_valid_q & out_ready)) begin
+      beat_rails <= '0;
+    end else begin
+      beat_rails <= 3'(rail(out_data[7:0])) + 3'(rail(out_data[15:8])) + 3'(rail(out_data[23:16]))
+                    + 3'(rail(out_data[31:24]));
+    end
+  end
+
   // rst_h can assert between clk_h edges, so it also forces the port idle directly.
   assign out_valid = out_valid_q & ~rst_h;
 
diff -ru a/rtl/rre_regs.sv b/rtl/rre_regs.sv
--- a/rtl/rre_regs.sv
+++ b/rtl/rre_regs.sv
@@ -50,6 +50,7 @@
   input  logic        cap_done,
   input  logic        pm_busy,
   input  logic        pes_drop,
+  input  logic [2:0]  beat_rails,
   input  logic        soft_active,
   output logic        learn_enable,
   output logic [3:0]  learn_shift,
@@ -67,6 +68,7 @@
   localparam logic [7:0] ADDR_PES_DROPS = 8'h04;
   localparam logic [7:0] ADDR_SECTORS = 8'h05;
   localparam logic [7:0] ADDR_LAST_LENGTH = 8'h06;
+  localparam logic [7:0] ADDR_RAILS = 8'h07;
 
   localparam logic [2:0] CODE_OK = 3'd0;
   localparam logic [2:0] CODE_LENGTH = 3'd2;
@@ -97,13 +99,18 @@
   logic        write_sectors;
   logic [15:0] write_data;
   logic        drops_full;
+  logic        write_rails;
+  logic [2:0]  rails_beat;
+  logic [2:0]  rails_add;
+  logic [16:0] rails_sum;
+  logic [15:0] rails;
   logic        arm_wait;
   logic [1:0]  arm_edges;
 
   // Request decode
   assign is_descriptor = req_kind == KIND_DESCRIPTOR;
   assign is_write = req_kind == KIND_WRITE;
-  assign mapped = req_address <= ADDR_LAST_LENGTH;
+  assign mapped = req_address <= ADDR_RAILS;
   assign control_write = req_valid & is_write & (req_address == ADDR_CONTROL);
   assign soft_any = control_write & (req_data[2:0] != 3'b000);
 
@@ -130,6 +137,7 @@
       ADDR_PES_DROPS: read_value = pes_drops;
       ADDR_SECTORS: read_value = sectors;
       ADDR_LAST_LENGTH: read_value = last_length;
+      ADDR_RAILS: read_value = rails;
       default: read_value = '0;
     endcase
   end
@@ -295,10 +303,12 @@
       write_learn <= 1'b0;
       write_drops <= 1'b0;
       write_sectors <= 1'b0;
+      write_rails <= 1'b0;
     end else begin
       write_learn <= req_valid & is_write & (req_address == ADDR_LEARN);
       write_drops <= req_valid & is_write & (req_address == ADDR_PES_DROPS);
       write_sectors <= req_valid & is_write & (req_address == ADDR_SECTORS);
+      write_rails <= req_valid & is_write & (req_address == ADDR_RAILS);
     end
   end
 
@@ -344,6 +354,31 @@
     end
   end
 
+  // RAILS: each sent beat's rail positions come over from clk_h and are added once, in the cycle in
+  // which the output unit counts the beat itself. Saturating, the write wins over a beat.
+  always_ff @(posedge clk_eq) begin
+    if (rst_main) begin
+      rails_beat <= '0;
+    end else begin
+      rails_beat <= beat_rails;
+    end
+  end
+
+  assign rails_add = h_phase ? 3'd0 : rails_beat;
+  assign rails_sum = {1'b0, rails} + 17'(rails_add);
+
+  always_ff @(posedge clk_eq) begin
+    if (rst_main) begin
+      rails <= '0;
+    end else if (write_rails) begin
+      rails <= write_data;
+    end else if (rails_sum[16]) begin
+      rails <= 16'hffff;
+    end else begin
+      rails <= rails_sum[15:0];
+    end
+  end
+
   // LAST_LENGTH
   always_ff @(posedge clk_eq) begin
     if (rst_main) begin
@@ -353,6 +388,14 @@
     end
   end
 
+  // A write lands in an h_phase cycle and a beat's count in another, so the two never meet.
+  always_ff @(posedge clk_eq) begin
+    if (!rst_main) begin
+      assert (!(write_rails && rails_add != '0))
+        else $error("RAILS write met a beat's count");
+    end
+  end
+
   // Requests come one clk_eq cycle after a clk_q edge
   always_ff @(posedge clk_eq) begin
     if (!rst_main && req_valid) begin
