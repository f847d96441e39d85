// u_packet registers that the benches print, taken from a netlist
module rre_packet_probe (
  input logic [2:0] state,
  input logic [2:0] queue_count,
  input logic [2:0] owed,
  input logic       req_valid,
  input logic       rsp_present,
  input logic       end_present,
  input logic       grid_wr_valid
);
endmodule
