--- a/tb/rre_reset_tb.sv
+++ b/tb/rre_reset_tb.sv
@@ -17,11 +17,12 @@
   localparam logic [7:0] REG_LEARN = 8'h03;
   localparam logic [7:0] REG_PES_DROPS = 8'h04;
   localparam logic [7:0] REG_SECTORS = 8'h05;
-  localparam int REGISTERS = 7;
+  localparam logic [7:0] REG_RAILS = 8'h07;
+  localparam int REGISTERS = 8;
 
-  // ID (with the taps added), CONTROL, STATUS, LEARN, PES_DROPS, SECTORS, LAST_LENGTH
+  // ID (with the taps added), CONTROL, STATUS, LEARN, PES_DROPS, SECTORS, LAST_LENGTH, RAILS
   localparam logic [31:0] RESET_VALUE [REGISTERS] = '{
-    32'h5252_4500, 32'h0, 32'h0, 32'h0000_0104, 32'h0, 32'h0, 32'h0
+    32'h5252_4500, 32'h0, 32'h0, 32'h0000_0104, 32'h0, 32'h0, 32'h0, 32'h0
   };
 
   // Design ports
@@ -87,6 +88,7 @@
   bit          garbage = 1'b1;
   bit          pes_traffic;
   bit          hold_status;
+  bit          in_scan;
   int          first_command_edge;
   int          status_words;
   int          beats;
@@ -142,8 +144,10 @@
   endtask
 
   // Sample before each clk_eq edge, then drive the next inputs
-  always @(posedge clk_eq) begin
+  always @(posedge clk_eq) begin : edge_checks
     logic [1:0] phase;
+    // Shifting leaves the handshakes at any value, so the edge checks rest through a scan session.
+    if (in_scan) disable edge_checks;
     phase = div_phase;
 
     if (rst_n !== 1'b1) begin
@@ -273,6 +277,7 @@
     @(posedge clk_eq);
     #($urandom_range(85, 5) * PERIOD_NS / 100.0);
     rst_n = 1'b0;
+    in_scan = 1'b0;
     garbage = 1'b1;
     pes_traffic = 1'b0;
     hold_status = 1'b0;
@@ -301,6 +306,35 @@
              first_command_edge, errors == 0 ? "their reset values" : "with errors");
   endtask
 
+  // Session with rst_n high as the integration notes give it: scan_mode up, random data shifted through the
+  // chains, scan_clk stopped, test pins down, and scan_mode falling with clk_eq low.
+  task automatic scan_session(int shifts);
+    in_scan = 1'b1;
+    cmd_valid = 1'b0;
+    sts_ready = 1'b0;
+    out_ready = 1'b0;
+    @(posedge clk_eq);
+    #(PERIOD_NS * 0.3);
+    scan_mode = 1'b1;
+    #2.0;
+    scan_en = 1'b1;
+    repeat (shifts) begin
+      scan_in = $urandom;
+      #5.0;
+      scan_clk = 1'b1;
+      #5.0;
+      scan_clk = 1'b0;
+    end
+    #2.0;
+    scan_en = 1'b0;
+    #2.0;
+    @(negedge clk_eq);
+    #(PERIOD_NS * 0.2);
+    scan_mode = 1'b0;
+    repeat (8) @(posedge clk_eq);
+    $display("scan session: %0d shifts with rst_n high", shifts);
+  endtask
+
   // A capture sector in flight, registers away from their reset values, then rst_n
   task automatic reset_in_traffic();
     logic [15:0] tag;
@@ -309,6 +343,7 @@
     register_write(REG_LEARN, 32'h0000_010f);
     register_write(REG_PES_DROPS, 32'h0000_1234);
     register_write(REG_SECTORS, 32'h0000_5678);
+    register_write(REG_RAILS, 32'h0000_4321);
     send({OP_RUNOUT_WRITE, 20'h0, 8'd0});
     send(32'h0);
     send(32'h0);
@@ -318,6 +353,7 @@
     end
     register_read(REG_LEARN, 32'h0000_010f);
     register_read(REG_SECTORS, 32'h0000_5678);
+    register_read(REG_RAILS, 32'h0000_4321);
     wait_idle("register writes");
 
     pes_traffic = 1'b1;
@@ -388,6 +424,14 @@
     reset_pulse($urandom_range(4, 2));
     check_registers("release 4 (pulse inside the release window)");
 
+    // a scan session with RAILS written, then the rst_n pulse that the chip gives after it
+    register_write(REG_RAILS, 32'h0000_2468);
+    register_read(REG_RAILS, 32'h0000_2468);
+    wait_idle("RAILS before a scan session");
+    scan_session($urandom_range(400, 200));
+    reset_pulse($urandom_range(8, 2));
+    check_registers("release 5 (rst_n pulse after a scan session)");
+
     // nothing more may appear
     repeat (400) @(posedge clk_eq);
     if (expected_word.size() != 0) begin
--- a/tb/rre_tb.sv
+++ b/tb/rre_tb.sv
@@ -64,6 +64,7 @@
   // run control
   string       test_name;
   string       case_name;
+  string       case_root;
   string       case_folder;
   int unsigned random_state;
   int          checks;
@@ -172,6 +173,9 @@
   int     out_ready_mode;
   bit     out_ready_low;
   int     out_stall_percent;
+  int     ready_stop_beat;
+  longint ready_pulse_edge;
+  longint ready_release_edge;
   int     long_stall_at[$];
   int     long_stall_length[$];
   int     long_stall_left;
@@ -218,6 +222,9 @@
   logic [31:0] shadow_learn;
   int          shadow_drops;
   int          shadow_sectors;
+  int          shadow_rails;
+  bit          rails_trace;
+  int          rails_trace_value [longint];
   longint      shadow_last_accept;
 
   // case files
@@ -229,6 +236,7 @@
   logic [48:0]  samples_memory      [0:MAX_BEATS-1];
   logic [32:0]  expect_memory       [0:MAX_BEATS-1];
   logic [32:0]  pes_memory          [0:MAX_PES-1];
+  logic [32:0]  rails_memory        [0:MAX_SECTORS-1];
 
   int          sector_count;
   int          sector_beats      [0:MAX_SECTORS-1];
@@ -586,6 +594,7 @@
 
   function automatic void output_receive(logic [31:0] beat);
     logic [31:0] expected;
+    shadow_rails = rails_add(shadow_rails, rail_positions(beat));
     if (!out_open || out_count >= out_total) begin
       unexpected_beats++;
       if (unexpected_beats <= 4)
@@ -617,7 +626,17 @@
   endfunction
 
   function automatic void output_ready_drive();
-    if (out_ready_low) begin
+    longint next_h_edge;
+    next_h_edge = edge_count + (h_edge ? 2 : 1);
+    if (ready_release_edge >= 0 && next_h_edge >= ready_release_edge) begin
+      ready_stop_beat = -1;
+      ready_release_edge = -1;
+    end
+    if (ready_pulse_edge >= 0 && next_h_edge == ready_pulse_edge) begin
+      out_ready = 1'b1;
+    end else if (ready_stop_beat >= 0 && out_open && out_count >= ready_stop_beat) begin
+      out_ready = 1'b0;
+    end else if (out_ready_low) begin
       out_ready = 1'b0;
     end else if (out_ready_mode == READY_HELD) begin
       out_ready = 1'b1;
@@ -657,6 +676,7 @@
         if ($isunknown(seen_out_data)) fail($sformatf("out_data has unknown bits: %08h", seen_out_data));
         output_receive(seen_out_data);
       end
+      if (rails_trace) rails_trace_value[edge_count] = shadow_rails;
     end
     if (update_h) output_ready_drive();
   endfunction
@@ -799,6 +819,7 @@
       "samples.hex":      $readmemh(path, samples_memory);
       "expect.hex":       $readmemh(path, expect_memory);
       "pes.hex":          $readmemh(path, pes_memory);
+      "rails.hex":        $readmemh(path, rails_memory);
       default:            fail($sformatf("bench: no memory for %s", name));
     endcase
     return 1'b1;
@@ -814,13 +835,14 @@
     for (int i = 0; i < MAX_BEATS; i++) samples_memory[i] = {1'b1, 48'h0};
     for (int i = 0; i < MAX_BEATS; i++) expect_memory[i] = {1'b1, 32'h0};
     for (int i = 0; i < MAX_PES; i++) pes_memory[i] = {1'b1, 32'h0};
+    for (int i = 0; i < MAX_SECTORS; i++) rails_memory[i] = {1'b1, 32'h0};
   endfunction
 
   function automatic void load_case();
     int samples_total;
     int expect_total;
     logic [31:0] header;
-    case_folder = {"tests/cases/", case_name, "/"};
+    case_folder = {case_root, case_name, "/"};
     preset_memories();
     void'(read_case_file("grid.hex", 1'b1));
     void'(read_case_file("runout.hex", 1'b1));
@@ -831,6 +853,7 @@
     if (read_case_file("pes.hex", 1'b0)) begin
       void'(read_case_file("runout_after.hex", 1'b1));
     end
+    void'(read_case_file("rails.hex", test_name == "rails"));
     if (errors > 0) fatal($sformatf("case %s cannot be read", case_name));
 
     for (int i = 0; i < 128; i++)
@@ -862,6 +885,12 @@
       expect_total += sector_beats[s];
     end
     if (expect_total > MAX_BEATS || samples_total > MAX_BEATS) fatal("case has more beats than the bench holds");
+    if (!rails_memory[0][32]) begin
+      for (int s = 0; s < sector_count; s++)
+        if (rails_memory[s][32]) fatal($sformatf("%srails.hex has no line for sector %0d", case_folder, s));
+      if (sector_count < MAX_SECTORS && !rails_memory[sector_count][32])
+        fatal($sformatf("%srails.hex has more lines than info.hex has sectors", case_folder));
+    end
     for (int i = 0; i < expect_total; i++)
       if (expect_memory[i][32]) fatal($sformatf("%sexpect.hex has %0d beats, info.hex needs %0d", case_folder, i, expect_total));
     if (expect_total < MAX_BEATS && !expect_memory[expect_total][32])
@@ -1024,6 +1053,7 @@
     if (address == REG_LEARN) shadow_learn = value & LEARN_MASK;
     if (address == REG_PES_DROPS) shadow_drops = int'(value[15:0]);
     if (address == REG_SECTORS) shadow_sectors = int'(value[15:0]);
+    if (address == REG_RAILS) shadow_rails = int'(value[15:0]);
   endfunction
 
   function automatic int reg_read_start(logic [7:0] address, string what, logic [19:0] reserved = 20'h00000);
@@ -1047,6 +1077,7 @@
     reg_check(REG_LEARN, shadow_learn, {what, ", LEARN"});
     reg_check(REG_PES_DROPS, 32'(shadow_drops), {what, ", PES_DROPS"}, 32'h0000_FFFF);
     reg_check(REG_SECTORS, 32'(shadow_sectors), {what, ", SECTORS"}, 32'h0000_FFFF);
+    reg_check(REG_RAILS, 32'(shadow_rails), {what, ", RAILS"});
   endfunction
 
   // runout
@@ -1248,6 +1279,7 @@
     shadow_learn = LEARN_RESET;
     shadow_drops = 0;
     shadow_sectors = 0;
+    shadow_rails = 0;
     shadow_last_accept = -1;
   endfunction
 
@@ -1586,7 +1618,7 @@
     logic [31:0] written;
     logic [31:0] learned;
     logic [31:0] previous_value;
-    logic [7:0] addresses [5];
+    logic [7:0] addresses [4];
     int lengths [7];
     int taken_before;
     int low_run;
@@ -1669,8 +1701,8 @@
 
     // unmapped addresses
     // Each REG_WRITE data word would answer as an unknown opcode if the parser took it for a header.
-    addresses = '{8'h07, 8'h08, 8'h10, 8'h80, 8'hFF};
-    for (int i = 0; i < 5; i++) begin
+    addresses = '{8'h08, 8'h10, 8'h80, 8'hFF};
+    for (int i = 0; i < 4; i++) begin
       header = {OP_REG_READ, 12'h000, 8'h5A, addresses[i]};
       push_command(header);
       expect_error(ERROR_ADDRESS, header, $sformatf("REG_READ of unmapped address %02h", addresses[i]));
@@ -1937,7 +1969,7 @@
           expect_error(ERROR_OPCODE, header, "mixed unknown opcode");
         end
         6: begin
-          header = {OP_REG_READ, 12'h000, 8'h00, 8'h07 + 8'(random_below(200))};
+          header = {OP_REG_READ, 12'h000, 8'h00, 8'h08 + 8'(random_below(200))};
           push_command(header);
           expect_error(ERROR_ADDRESS, header, "mixed REG_READ of an unmapped address");
         end
@@ -2240,6 +2272,369 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // Rail count
+
+  // a clk_eq edge as an offset from the clk_q edge Q of a data word
+  function automatic string from_q(longint offset);
+    return offset == 0 ? "Q" : $sformatf("Q%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
+  endfunction
+
+  function automatic int expected_rails(int sector, int beat);
+    return rail_positions(expect_memory[sector_expect_at[sector] + beat][31:0]);
+  endfunction
+
+  // First beat from a given one on that starts a run of beats with at least the given rail positions each
+  function automatic int rail_beat(int sector, int from, int least, int run = 1);
+    bit found;
+    for (int b = from; b + run <= sector_beats[sector]; b++) begin
+      found = 1'b1;
+      for (int i = 0; i < run; i++)
+        if (expected_rails(sector, b + i) < least) found = 1'b0;
+      if (found) return b;
+    end
+    return -1;
+  endfunction
+
+  // Stops the output in front of a beat of the open sector and leaves that beat waiting at the port.
+  task automatic hold_beat(int beat, string what);
+    ready_stop_beat = beat;
+    wait_beats(beat, what);
+    cycles(48);
+    check(out_count == beat && seen_out_valid === 1'b1,
+          $sformatf("bench: %s: beat %0d is not waiting at the port (%0d beats taken, out_valid %b)", what, beat,
+                    out_count, seen_out_valid));
+  endtask
+
+  // A REG_READ of RAILS with a mark on its header, which returns the answer's slot
+  function automatic int rails_read_start(int mark, string what);
+    push_command({OP_REG_READ, 20'h00000, REG_RAILS}, mark);
+    void'(expect_status(read_data_word(OP_REG_READ, REG_RAILS), READ_DATA_MASK, what));
+    return expect_status(32'h0, 32'h0, what, 1'b1);
+  endfunction
+
+  // The count at the clk_h edge two cycles after the header's edge, or whole clk_q cycles later, up to the answer
+  function automatic bit rails_read_matches(logic [31:0] value, longint header_edge, longint answer_edge);
+    for (longint at = header_edge + 2; at <= answer_edge; at += 4)
+      if (rails_trace_value.exists(at) && value == 32'(rails_trace_value[at])) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // A sector aborted by a CONTROL soft reset while its beat waits at the port. Unless the output stays
+  // stalled, out_ready rises for good at a clk_h edge given relative to the clk_q edge of the CONTROL
+  // data word, so that beats transfer right up to the reset.
+  task automatic rails_abort(int sector, int unit, int beat, bit stalled, int release_offset, logic [15:0] tag);
+    int control_mark;
+    longint control_edge;
+    longint target;
+    int count_before;
+    int prefix;
+    sector_begin(sector, tag, 1'b0);
+    hold_beat(beat, "rails abort");
+    count_before = shadow_rails;
+    target = plan_edge(20);
+    control_mark = new_mark();
+    push_command({OP_REG_WRITE, 20'h00000, REG_CONTROL}, 0, 0, 0, 1'b1, target - 4);
+    push_command(32'(1 << unit), control_mark, 0, 0, 1'b1, target);
+    if (!stalled) ready_release_edge = target + release_offset;
+    wait_mark(control_mark, "CONTROL write");
+    control_edge = mark_edge[control_mark];
+    capture_pending = 1'b0;
+    capture_armed = 1'b0;
+    out_idle_from = control_edge + 8;
+    out_idle_until = control_edge + 32;
+    out_idle_reported = 1'b0;
+    wait_edge(control_edge + 8);
+    prefix = out_count;
+    close_sector();
+    ready_stop_beat = -1;
+    ready_release_edge = -1;
+    expect_sector_end(tag, 1'b1, $sformatf("sector aborted by CONTROL bit %0d", unit));
+    cycles(64);
+    $display("rails: CONTROL bit %0d aborted sector %0d %s, %0d beats transferred from beat %0d on, count %0d to %0d",
+             unit, sector, stalled ? "with the output stalled" : {"with out_ready up from edge ", from_q(release_offset)},
+             prefix - beat, beat, count_before, shadow_rails);
+    check(stalled ? prefix == beat : prefix > beat,
+          $sformatf("bench: %0d beats transferred around the abort by CONTROL bit %0d", prefix - beat, unit));
+    reg_check(REG_RAILS, 32'(shadow_rails), $sformatf("RAILS after CONTROL bit %0d aborted a sector%s", unit,
+                                                      stalled ? " with the output stalled" : ""));
+    wait_responses("rails abort");
+  endtask
+
+  task automatic run_rails();
+    int pinned;
+    int most;
+    int four;
+    int model_total;
+    bit has_replay;
+    bit has_none;
+    int beat;
+    int positions;
+    int expected;
+    logic [31:0] value;
+    logic [31:0] values [3];
+    int marks [3];
+    longint answer_edges [3];
+    int sector_total;
+    int late_reads;
+    logic [31:0] starts [5];
+    logic [31:0] written;
+    logic [31:0] header;
+    int slots [3];
+    int low_count;
+    int high_count;
+    longint header_edge;
+    longint target;
+    int reads;
+    int reads_took;
+    int reads_left;
+    logic [15:0] limits [4];
+    int control_mark;
+
+    // the case: rail positions per sector, a capture sector with beats of four, one with none, a replay
+    pinned = -1;
+    most = 0;
+    for (int s = 0; s < sector_count; s++) begin
+      four = 0;
+      for (int b = 0; b < sector_beats[s]; b++)
+        if (expected_rails(s, b) == 4) four++;
+      if (!sector_replay[s] && four > most) begin
+        pinned = s;
+        most = four;
+      end
+      if (sector_replay[s] && rails_memory[s][31:0] != 0) has_replay = 1'b1;
+      if (rails_memory[s][31:0] == 0) has_none = 1'b1;
+    end
+    if (pinned < 0 || most < 8) fatal("rails case has no capture sector with eight beats of four rail positions");
+    check(has_replay, "rails case has no replay sector with rail positions");
+    check(has_none, "rails case has no sector without rail positions");
+
+    bring_up();
+    load_tables();
+    junk_before = 1'b1;
+    junk_idle = 1'b1;
+    reg_check(REG_RAILS, 32'h0, "RAILS reset value");
+
+    // 0x08 stays unmapped, and a write there leaves RAILS alone
+    header = {OP_REG_READ, 12'h000, 8'h00, 8'h08};
+    push_command(header);
+    expect_error(ERROR_ADDRESS, header, "REG_READ of 0x08 beside RAILS");
+    header = {OP_REG_WRITE, 12'h000, 8'h00, 8'h08};
+    push_command(header);
+    push_command(32'h0000_1234);
+    expect_error(ERROR_ADDRESS, header, "REG_WRITE of 0x08 beside RAILS");
+    reg_check(REG_RAILS, 32'h0, "RAILS after a write to 0x08");
+
+    // every sector of the case against the model's running total, odd ones under backpressure
+    model_total = 0;
+    for (int s = 0; s < sector_count; s++) begin
+      out_ready_mode = s % 2 != 0 ? READY_RANDOM : READY_HELD;
+      out_stall_percent = 40;
+      sector_begin(s, sector_tag[s], s % 2 == 0);
+      sector_finish(sector_tag[s], $sformatf("rails sector %0d", s));
+      model_total = rails_add(model_total, int'(rails_memory[s][31:0]));
+      check(shadow_rails == model_total,
+            $sformatf("RAILS of the beats transferred is %0d after sector %0d, the model's total %0d", shadow_rails, s,
+                      model_total));
+      reg_check(REG_RAILS, 32'(model_total), $sformatf("RAILS after sector %0d", s));
+    end
+
+    // the sector with most rail positions, and its replay, behind random and long stalls
+    out_ready_mode = READY_RANDOM;
+    out_stall_percent = 50;
+    long_stall_at.delete();
+    long_stall_length.delete();
+    long_stall_at.push_back(sector_beats[pinned] / 3);
+    long_stall_length.push_back(600);
+    run_sector(pinned, 16'hA001, 1'b0, "rails capture behind stalls");
+    sector_begin(pinned, 16'hA002, 1'b0, 0, 0, 1'b1);
+    sector_finish(16'hA002, "rails replay behind stalls");
+    model_total = rails_add(model_total, 2 * int'(rails_memory[pinned][31:0]));
+    check(long_stalls_done > 0, "no long output stall took place");
+    check(shadow_rails == model_total,
+          $sformatf("RAILS of the beats transferred is %0d after stalls, the model's total %0d", shadow_rails, model_total));
+    reg_check(REG_RAILS, 32'(model_total), "RAILS after a capture and its replay behind stalls");
+    check_shadow_registers("rails after the case");
+    wait_responses("rails after the case");
+
+    // Reads one at a time while beats transfer. With room in the status queue a read holds every beat up
+    // to the first clk_h edge after the clk_q edge of its header (two clk_eq cycles later), and none after.
+    rails_trace = 1'b1;
+    rails_trace_value.delete();
+    out_stall_percent = 30;
+    reads = 0;
+    reads_took = 0;
+    reads_left = 0;
+    for (int pass = 0; pass < 4 && (reads_took == 0 || reads_left == 0); pass++) begin
+      sector_begin(pinned, 16'hA010 + 16'(pass), 1'b0);
+      wait_beats(2, "rails reads");
+      while (out_count < out_total - 4) begin
+        marks[0] = new_mark();
+        wait_slot(rails_read_start(marks[0], "RAILS read while beats transfer"), value, "RAILS read while beats transfer");
+        header_edge = mark_edge[marks[0]];
+        reads++;
+        check(rails_trace_value.exists(header_edge + 2) && value == 32'(rails_trace_value[header_edge + 2]),
+              $sformatf("RAILS read with its header on edge %0d reads %08h, expected %04h", header_edge, value,
+                        rails_trace_value.exists(header_edge + 2) ? rails_trace_value[header_edge + 2] : -1));
+        if (rails_trace_value.exists(header_edge) && rails_trace_value[header_edge] != rails_trace_value[header_edge + 2])
+          reads_took++;
+        if (rails_trace_value.exists(header_edge + 4) && rails_trace_value[header_edge + 4] != rails_trace_value[header_edge + 2])
+          reads_left++;
+      end
+      sector_finish(16'hA010 + 16'(pass), "rails sector with reads");
+    end
+    $display("rails: %0d reads while beats transferred, %0d with a counted beat on the edge after the header, %0d with one on the edge after that",
+             reads, reads_took, reads_left);
+    check(reads_took > 0 && reads_left > 0, "bench: no read met a beat with rail positions at its edges");
+
+    // Reads back to back behind a stalled status port, so an answer may wait for room. Each must lie between
+    // the counts before and after, follow the one before, and be the count at the edge after its header or at
+    // one a whole number of clk_q cycles later.
+    status_stall_percent = 50;
+    reads = 0;
+    late_reads = 0;
+    sector_begin(pinned, 16'hA018, 1'b0);
+    wait_beats(2, "rails reads");
+    while (out_count < out_total - 8) begin
+      low_count = shadow_rails;
+      for (int i = 0; i < 3; i++) begin
+        marks[i] = new_mark();
+        slots[i] = rails_read_start(marks[i], "RAILS read back to back");
+      end
+      for (int i = 0; i < 3; i++) begin
+        wait_slot(slots[i], values[i], "RAILS read back to back");
+        answer_edges[i] = edge_count;
+      end
+      high_count = shadow_rails;
+      for (int i = 0; i < 3; i++) begin
+        reads++;
+        if (rails_trace_value.exists(mark_edge[marks[i]] + 2) && values[i] != 32'(rails_trace_value[mark_edge[marks[i]] + 2]))
+          late_reads++;
+      end
+      for (int i = 0; i < 3; i++)
+        check(values[i] >= 32'(low_count) && values[i] <= 32'(high_count) && (i == 0 || values[i] >= values[i - 1]) &&
+              rails_read_matches(values[i], mark_edge[marks[i]], answer_edges[i]),
+              $sformatf("RAILS read %0d of three back to back reads %08h, the count went from %04h to %04h", i, values[i],
+                        low_count, high_count));
+    end
+    sector_finish(16'hA018, "rails sector with reads back to back");
+    status_stall_percent = 0;
+    $display("rails: %0d reads back to back, %0d of them with the count of a later clk_q cycle", reads, late_reads);
+    rails_trace = 1'b0;
+    rails_trace_value.delete();
+    out_ready_mode = READY_HELD;
+    check_shadow_registers("rails after reads");
+    wait_responses("rails after reads");
+
+    // saturation, each value written with a beat of four rail positions waiting at the port
+    limits = '{16'hFFFB, 16'hFFFD, 16'hFFFE, 16'hFFFF};
+    sector_begin(pinned, 16'hA020, 1'b0);
+    beat = -1;
+    foreach (limits[i]) begin
+      beat = rail_beat(pinned, beat + 1, 4);
+      if (beat < 0) fatal($sformatf("rails case sector %0d has fewer than four beats of four rail positions", pinned));
+      hold_beat(beat, "rails saturation");
+      reg_write(REG_RAILS, 32'(limits[i]));
+      reg_check(REG_RAILS, 32'(limits[i]), $sformatf("RAILS written %04h with a beat waiting", limits[i]));
+      wait_responses("rails saturation");
+      ready_stop_beat = beat + 1;
+      wait_beats(beat + 1, "rails saturation");
+      cycles(16);
+      expected = rails_add(int'(limits[i]), 4);
+      check(shadow_rails == expected, $sformatf("bench: RAILS count %04h after a beat of four rail positions at %04h",
+                                                shadow_rails, limits[i]));
+      reg_check(REG_RAILS, 32'(expected), $sformatf("RAILS at %04h after a beat of four rail positions", limits[i]));
+      wait_responses("rails saturation");
+    end
+    ready_stop_beat = -1;
+    sector_finish(16'hA020, "rails saturation sector");
+
+    // whole sectors that end at, past and just short of the limit
+    sector_total = int'(rails_memory[pinned][31:0]);
+    starts = '{32'h0000_FFFE, 32'h0000_FFFF, 32'h0001_0000 - 32'(sector_total), 32'h0000_FFFF - 32'(sector_total),
+               32'h0000_FFFE - 32'(sector_total)};
+    foreach (starts[i]) begin
+      reg_write(REG_RAILS, starts[i]);
+      run_sector(pinned, 16'hA028 + 16'(i), 1'b1, "rails sector near the limit");
+      expected = rails_add(int'(starts[i]), sector_total);
+      check(shadow_rails == expected, $sformatf("bench: RAILS count %04h after a sector from %04h", shadow_rails, starts[i]));
+      reg_check(REG_RAILS, 32'(expected), $sformatf("RAILS written %04h before a sector of %0d rail positions", starts[i],
+                                                    sector_total));
+    end
+
+    // A write against a beat of rail positions, the beat placed on clk_h edges around Q, the clk_q edge of
+    // the data word. The beat at Q or before is replaced by the written value (d <= 0), and the beat from
+    // Q+2 on counts on top of it (d > 0).
+    sector_begin(pinned, 16'hA030, 1'b0);
+    beat = -1;
+    for (int d = -3; d <= 3; d++) begin
+      positions = rail_beat(pinned, beat + 1, 4);
+      beat = positions >= 0 ? positions : rail_beat(pinned, beat + 1, 1);
+      if (beat < 0) fatal($sformatf("rails case sector %0d has too few beats with rail positions", pinned));
+      positions = expected_rails(pinned, beat);
+      hold_beat(beat, "rails write race");
+      written = d % 2 == 0 ? 32'h0000_FFFE : 32'h0000_1000 * (d + 4);
+      target = plan_edge(20);
+      push_command({OP_REG_WRITE, 20'h00000, REG_RAILS}, 0, 0, 0, 1'b1, target - 4);
+      push_command(written, 0, 0, 0, 1'b1, target);
+      ready_pulse_edge = target + 2 * d;
+      wait_commands_sent("rails write race");
+      wait_beats(beat + 1, "rails write race");
+      check(out_last_edge == target + 2 * d,
+            $sformatf("bench: the beat meant for edge %s transferred at %s", from_q(2 * d), from_q(out_last_edge - target)));
+      ready_pulse_edge = -1;
+      cycles(16);
+      reg_read(REG_RAILS, value, "RAILS after a write met a beat");
+      expected = d <= 0 ? int'(written) : rails_add(int'(written), positions);
+      check(value == 32'(expected),
+            $sformatf("RAILS written %04h with a beat of %0d rail positions at %s reads %08h, expected %04h",
+                      written[15:0], positions, from_q(2 * d), value, expected));
+      shadow_rails = expected;
+    end
+    ready_stop_beat = -1;
+    sector_finish(16'hA030, "rails write race sector");
+    check_shadow_registers("rails after the write races");
+    wait_responses("rails after the write races");
+
+    // Aborted sectors: each soft reset with beats running into it, then with the output stalled across it
+    beat = 0;
+    for (int round = 0; round < 6; round++) begin
+      beat = rail_beat(pinned, beat + 4, 1, 8);
+      if (beat < 0) beat = rail_beat(pinned, 4, 1, 8);
+      if (beat < 0) fatal($sformatf("rails case sector %0d has no eight beats in a row with rail positions", pinned));
+      rails_abort(pinned, round % 3, beat, round >= 3, 4 * (round % 3) - 4, 16'hA040 + 16'(round));
+    end
+
+    // soft resets with no sector running keep the count
+    reg_write(REG_RAILS, 32'h0000_5A5A);
+    for (int bits = 1; bits < 8; bits++) begin
+      control_mark = new_mark();
+      reg_write(REG_CONTROL, 32'(bits), control_mark);
+      wait_mark(control_mark, "CONTROL write");
+      wait_edge(mark_edge[control_mark] + 32);
+      reg_check(REG_RAILS, 32'(shadow_rails), $sformatf("RAILS after CONTROL %0d with no sector", bits));
+      wait_responses("rails soft resets");
+    end
+
+    // rst_n in mid-sector clears the count, which then runs from 0
+    sector_begin(pinned, 16'hA050, 1'b1);
+    wait_beats(out_total / 2, "rails rst_n");
+    check(shadow_rails != 0, "bench: RAILS is 0 before rst_n");
+    wait_responses("before rst_n");
+    assert_reset("rst_n with the count running", 1'b0, 1'b0, 1'b0);
+    reg_check(REG_ID, ID_BASE + 32'(taps), "ID as the first access after rst_n");
+    reg_check(REG_RAILS, 32'h0, "RAILS after rst_n");
+    release_reset(24);
+    check_first_access("release after rst_n with the count running");
+    wait_responses("after rst_n");
+    run_sector(pinned, 16'hA051, 1'b1, "rails sector after rst_n");
+    check(shadow_rails == int'(rails_memory[pinned][31:0]),
+          $sformatf("RAILS of the beats transferred is %0d after rst_n and a sector, the model gives %0d", shadow_rails,
+                    rails_memory[pinned][31:0]));
+    reg_check(REG_RAILS, rails_memory[pinned][31:0], "RAILS after rst_n and a sector");
+    check_shadow_registers("at the end of rails");
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
   // Main
 
   // Each run is its own process, which keeps the simulator's code for each one apart.
@@ -2302,6 +2697,14 @@
     end
   end
 
+  initial begin : rails_process
+    @(run_start);
+    if (test_name == "rails") begin
+      run_rails();
+      -> run_end;
+    end
+  end
+
   initial begin : main
     int unsigned seed;
     rst_n = 1'b0;
@@ -2359,6 +2762,9 @@
     out_ready_mode = READY_HELD;
     out_ready_low = 1'b0;
     out_stall_percent = 0;
+    ready_stop_beat = -1;
+    ready_pulse_edge = -1;
+    ready_release_edge = -1;
     long_stall_left = 0;
     long_stalls_done = 0;
     capture_pending = 1'b0;
@@ -2381,6 +2787,8 @@
     shadow_learn = LEARN_RESET;
     shadow_drops = 0;
     shadow_sectors = 0;
+    shadow_rails = 0;
+    rails_trace = 1'b0;
     shadow_last_accept = -1;
     for (int w = 0; w < 512; w++) begin
       blocked_wedge[w] = 1'b0;
@@ -2389,6 +2797,7 @@
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
+    if (!$value$plusargs("case_root=%s", case_root)) case_root = "tests/cases/";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
     if (random_state == 0) random_state = 1;
@@ -2397,7 +2806,7 @@
     load_case();
 
     case (test_name)
-      "workload", "replay", "stalls", "packets", "resets", "lengths", "angles": -> run_start;
+      "workload", "replay", "stalls", "packets", "resets", "lengths", "angles", "rails": -> run_start;
       default: fatal($sformatf("unknown test %s", test_name));
     endcase
     @(run_end);
--- a/tb/rre_tb_pkg.sv
+++ b/tb/rre_tb_pkg.sv
@@ -29,6 +29,7 @@
   localparam logic [7:0] REG_PES_DROPS   = 8'h04;
   localparam logic [7:0] REG_SECTORS     = 8'h05;
   localparam logic [7:0] REG_LAST_LENGTH = 8'h06;
+  localparam logic [7:0] REG_RAILS       = 8'h07;
 
   localparam logic [31:0] ID_BASE     = 32'h5252_4500;
   localparam logic [31:0] LEARN_RESET = 32'h0000_0104;
@@ -53,6 +54,20 @@
     return {KIND_ERROR, code, header[31:28], 4'h0, header[15:0]};
   endfunction
 
+  // positions of a beat on the 8-bit rails, -128 or 127
+  function automatic int rail_positions(logic [31:0] beat);
+    int count;
+    count = 0;
+    for (int p = 0; p < 4; p++)
+      if (beat[8 * p +: 8] === 8'h80 || beat[8 * p +: 8] === 8'h7F) count++;
+    return count;
+  endfunction
+
+  // a count of rail positions, saturating at 0xffff
+  function automatic int rails_add(int count, int positions);
+    return count + positions > 32'h0000_FFFF ? 32'h0000_FFFF : count + positions;
+  endfunction
+
   // one PES learning step on a runout entry
   function automatic logic [31:0] learn_step(logic [31:0] value, logic [15:0] pes, int shift);
     longint target;
