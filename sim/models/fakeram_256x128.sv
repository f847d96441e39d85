// Simulation model of the kit's fakeram_256x128 macro for the memory derivative, with the same
// behaviour as the bench's models of the other macros: a write replaces the word, a read gives the
// word before the write, and read data is undefined after a clocked cycle without ce_in. The kit's
// own model ORs a write into the word, so the project does not use it.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
