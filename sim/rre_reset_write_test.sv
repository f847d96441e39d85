// Runout writes across an asynchronous fall of rst_n (interface specification, section Reset).
// A PES update of runout word J, and then a RUNOUT_WRITE of it, is started again and again, and each time rst_n falls
// at another point before the clk_q edge that writes the word: from 0.1 ns before it back to five clk_eq cycles
// before it, and once after it. The word must then hold its old value or its new one whole, the new one exactly
// when the write edge is one of the first two clk_eq rising edges after the fall, and its other wedge must be
// unchanged. Throughout, the runout SRAM's inputs (its enable is also its clock gate's enable) and the inputs of the
// two divider registers may change only at a clk_eq rising edge, the only edge of clk_eq, clk_h and clk_q.
`timescale 1ns/1ps

module rre_reset_write_test;

  localparam real PERIOD_NS = 0.889;
  localparam int J = 37;
  localparam logic [31:0] OLD_LOW = 32'h0001_0000;
  localparam logic [31:0] OLD_HIGH = 32'h1234_5678;
  localparam logic [15:0] PES = 16'd100;
  localparam logic [31:0] NEW_LOW_CMD = 32'hcafe_0001;
  localparam logic [31:0] NEW_HIGH_CMD = 32'h0bad_f00d;
  localparam int STEPS = 24;
  localparam int MAX_REPORTED = 20;

  logic        clk_eq = 1'b0;
  logic        rst_n = 1'b0;
  wire  [7:0]  scan_out;
  wire  [1:0]  div_phase;
  wire  [31:0] out_data;
  wire         out_valid;
  logic [15:0] pes_value = '0;
  logic [8:0]  pes_wedge = '0;
  logic        pes_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  logic        cmd_valid = 1'b0;
  wire         cmd_ready;
  wire  [31:0] sts_data;
  wire         sts_valid;

  always #(PERIOD_NS / 2.0) clk_eq = ~clk_eq;

  rre dut (
    .clk_eq    (clk_eq),
    .rst_n     (rst_n),
    .scan_clk  (1'b0),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out),
    .div_phase (div_phase),
    .smp_data  (48'h0),
    .smp_valid (1'b0),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (1'b1),
    .pes_value (pes_value),
    .pes_wedge (pes_wedge),
    .pes_valid (pes_valid),
    .cmd_data  (cmd_data),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .sts_data  (sts_data),
    .sts_valid (sts_valid),
    .sts_ready (1'b1)
  );

  int errors = 0;
  int trials = 0;
  int written = 0;
  bit watching = 1'b0;
  realtime eq_rise = -1.0;

  task automatic fail(string text);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $error("%0.3f ns: %s", $realtime, text);
    end
  endtask

  always @(posedge clk_eq) begin
    eq_rise = $realtime;
  end

  // Inputs of the runout SRAM and of the divider registers change only at a clk_eq rising edge
  task automatic on_edge(string name);
    if (watching && $realtime != eq_rise) begin
      fail($sformatf("%s changed between clk_eq edges (last edge %0.3f ns)", name, eq_rise));
    end
  endtask

  always @(dut.u_position_model.u_sram.u_macro.ce_in) on_edge("runout SRAM ce_in");
  always @(dut.u_position_model.u_sram.u_macro.we_in) on_edge("runout SRAM we_in");
  always @(dut.u_position_model.u_sram.u_macro.addr_in) on_edge("runout SRAM addr_in");
  always @(dut.u_position_model.u_sram.u_macro.wd_in) on_edge("runout SRAM wd_in");
  always @(dut.u_clocks.div_h_next) on_edge("div_h_reg D");
  always @(dut.u_clocks.div_q_next) on_edge("div_q_reg D");

  function automatic logic [31:0] learned(logic [31:0] old, logic [15:0] pes);
    longint target;
    longint step;
    target = longint'($signed(pes)) * 65536;
    step = (target - longint'($signed(old))) >>> 4;
    return 32'(longint'($signed(old)) + step);
  endfunction

  // Release just after an edge and wait for the ports to open (edge 64 after E0)
  task automatic release_reset();
    @(posedge clk_eq);
    #0.05;
    rst_n = 1'b1;
    repeat (80) @(posedge clk_eq);
  endtask

  task automatic preload();
    dut.u_position_model.u_sram.u_macro.mem[J] = {OLD_HIGH, OLD_LOW};
  endtask

  // One transfer on the command stream, driven after a clk_q edge and taken at a later one
  task automatic send(logic [31:0] word);
    @(posedge dut.clk_q);
    #0.05;
    cmd_valid = 1'b1;
    cmd_data = word;
    do @(posedge dut.clk_q); while (cmd_ready !== 1'b1);
    #0.05;
    cmd_valid = 1'b0;
  endtask

  // Starts a PES update of wedge 2J and returns the time of the clk_q edge that writes its word, the fourth clk_q
  // edge after the one that takes the beat
  task automatic start_update(output realtime write_edge);
    @(posedge dut.clk_q);
    #0.05;
    pes_valid = 1'b1;
    pes_value = PES;
    pes_wedge = 9'(2 * J);
    @(posedge dut.clk_q);
    write_edge = $realtime + 4 * 4 * PERIOD_NS;
    #0.05;
    pes_valid = 1'b0;
  endtask

  realtime command_lead;

  // Measure, without a reset, how far the RUNOUT_WRITE's write edge lies after its last data word
  task automatic measure_command();
    realtime last_word;
    preload();
    send({4'h3, 20'h0, 8'(J)});
    send(NEW_LOW_CMD);
    @(posedge dut.clk_q);
    #0.05;
    cmd_valid = 1'b1;
    cmd_data = NEW_HIGH_CMD;
    do @(posedge dut.clk_q); while (cmd_ready !== 1'b1);
    last_word = $realtime;
    #0.05;
    cmd_valid = 1'b0;
    forever begin
      @(negedge dut.clk_q);
      if (dut.u_position_model.runout_go === 1'b1) break;
    end
    @(posedge dut.clk_q);
    command_lead = $realtime - last_word;
    #0.1;
    if (dut.u_position_model.u_sram.u_macro.mem[J] !== {NEW_HIGH_CMD, NEW_LOW_CMD}) begin
      fail("RUNOUT_WRITE without a reset did not write the word");
    end
    $display("RUNOUT_WRITE: written %0.3f ns (%0d clk_q edges) after the edge of its last data word", command_lead,
             int'(command_lead / (4 * PERIOD_NS) + 0.5));
  endtask

  task automatic trial(bit command, realtime lead_ns);
    realtime write_edge;
    realtime fall;
    int edges_after;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] got;
    bit expect_new;
    preload();
    old_word = {OLD_HIGH, OLD_LOW};
    new_word = command ? {NEW_HIGH_CMD, NEW_LOW_CMD} : {OLD_HIGH, learned(OLD_LOW, PES)};
    if (!command) begin
      start_update(write_edge);
    end else begin
      send({4'h3, 20'h0, 8'(J)});
      send(NEW_LOW_CMD);
      @(posedge dut.clk_q);
      #0.05;
      cmd_valid = 1'b1;
      cmd_data = NEW_HIGH_CMD;
      do @(posedge dut.clk_q); while (cmd_ready !== 1'b1);
      write_edge = $realtime + command_lead;
      #0.05;
      cmd_valid = 1'b0;
    end
    fall = write_edge - lead_ns;
    if (fall <= $realtime) begin
      fail($sformatf("trial %0d: the fall %0.3f ns lies before the write started", trials, fall));
      return;
    end
    #(fall - $realtime);
    rst_n = 1'b0;
    // clk_eq rising edges after the fall up to the write edge
    edges_after = 0;
    while (1) begin
      @(posedge clk_eq);
      edges_after++;
      if ($realtime >= write_edge - 0.001) break;
    end
    expect_new = lead_ns < 0.0 || edges_after <= 2;
    repeat (6) @(posedge clk_eq);
    release_reset();
    got = dut.u_position_model.u_sram.u_macro.mem[J];
    trials++;
    if (got === new_word) begin
      written++;
    end
    if (got !== (expect_new ? new_word : old_word)) begin
      fail($sformatf("%s, rst_n %0.3f ns before the write edge (edge %0d after the fall): word %h, expected %s %h",
                     command ? "RUNOUT_WRITE" : "PES update", lead_ns, edges_after, got,
                     expect_new ? "new" : "old", expect_new ? new_word : old_word));
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (4) @(posedge clk_eq);
    release_reset();
    watching = 1'b1;
    measure_command();
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < STEPS; step++) begin
        trial(kind[0], 0.1 + step * PERIOD_NS / 4.0);
      end
      trial(kind[0], -0.3);
    end
    if (errors == 0) begin
      $display("PASS reset-write-test: %0d trials, the word written whole in %0d and kept whole in %0d, no SRAM or divider input changed between clk_eq edges",
               trials, written, trials - written);
    end else begin
      $display("FAIL reset-write-test: %0d errors in %0d trials", errors, trials);
      $fatal(1, "reset-write-test failed");
    end
    $finish;
  end

endmodule
