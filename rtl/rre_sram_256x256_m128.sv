// Sample bank of the memory derivative: the 256-bit word in two 256x128 macros at one address,
// enable and write. Half 0 holds bits 0 to 127 (positions 0 to 9 and the low 8 bits of position 10),
// half 1 the rest. Each half has its own read register and clock gates, so the bank reads exactly as
// the single 256x256 bank does.
module rre_sram_256x256_m128 #(
  // 1 and up gates each macro's clock with ce, 2 and up also each read register's
  parameter int POWER_GATES = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  for (genvar h = 0; h < 2; h++) begin : g_half
    rre_sram_256x128 #(
      .POWER_GATES (POWER_GATES)
    ) u_half (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata[128*h +: 128]),
      .rdata   (rdata[128*h +: 128])
    );
  end

endmodule

// One half: a 256x128 macro with a registered read port, as rre_sram_256x256 is for the whole word
module rre_sram_256x128 #(
  parameter int POWER_GATES = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;
  logic         read_done;
  logic         clk_macro;

  // The gate stands beside the macro's clock pin and lets only the cycles that access it through.
  // Scan shift opens it, as it opens every gate of the block.
  if (POWER_GATES >= 1) begin : g_macro_gate
    rre_clock_gate u_gate (
      .clk         (clk),
      .enable      (ce),
      .test_enable (scan_en),
      .clk_gated   (clk_macro)
    );
  end else begin : g_macro_free
    assign clk_macro = clk;
  end

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk_macro),
    .ce_in   (ce)
  );

  // The macro output is valid only in the cycle after a read, so it is captured here and held
  // until the next read.
  always_ff @(posedge clk) begin
    read_done <= ce & ~we;
  end

  if (POWER_GATES >= 2) begin : g_read_gate
    logic clk_read;

    rre_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (scan_en),
      .clk_gated   (clk_read)
    );

    always_ff @(posedge clk_read) begin
      rdata <= macro_rdata;
    end
  end else begin : g_read_hold
    always_ff @(posedge clk) begin
      if (read_done) begin
        rdata <= macro_rdata;
      end
    end
  end

endmodule
