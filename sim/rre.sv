// rre around its routed netlist, so that benches written for the RTL run on it unchanged
module rre #(
  // The netlist was synthesized with this value. The bench's read of the ID register checks it.
  parameter int TAPS = 12
) (
  input  logic        clk_eq,
  input  logic        rst_n,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  output logic [1:0]  div_phase,
  input  logic [47:0] smp_data,
  input  logic        smp_valid,
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,
  input  logic [15:0] pes_value,
  input  logic [8:0]  pes_wedge,
  input  logic        pes_valid,
  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  output logic [31:0] sts_data,
  output logic        sts_valid,
  input  logic        sts_ready
);

  rre_netlist u_netlist (
    .clk_eq    (clk_eq),
    .rst_n     (rst_n),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .div_phase (div_phase),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .pes_value (pes_value),
    .pes_wedge (pes_wedge),
    .pes_valid (pes_valid),
    .cmd_data  (cmd_data),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .sts_data  (sts_data),
    .sts_valid (sts_valid),
    .sts_ready (sts_ready)
  );

  // Registers keep their RTL names in the netlist. Every one of these is a scan flop with only a QN
  // output, so each bit is inverted.
  rre_packet_probe u_packet (
    .state         (~{u_netlist.\u_packet.state[2]$_DFFE_PP_ .QN,
                      u_netlist.\u_packet.state[1]$_DFFE_PP_ .QN,
                      u_netlist.\u_packet.state[0]$_DFFE_PP_ .QN}),
    .queue_count   (~{u_netlist.\u_packet.queue_count[2]$_DFF_P_ .QN,
                      u_netlist.\u_packet.queue_count[1]$_DFF_P_ .QN,
                      u_netlist.\u_packet.queue_count[0]$_DFF_P_ .QN}),
    .owed          (~{u_netlist.\u_packet.owed[2]$_DFF_P_ .QN,
                      u_netlist.\u_packet.owed[1]$_DFF_P_ .QN,
                      u_netlist.\u_packet.owed[0]$_DFF_P_ .QN}),
    .req_valid     (~u_netlist.\u_packet.req_valid$_DFF_P_ .QN),
    .rsp_present   (~u_netlist.\u_packet.rsp_present$_DFFE_PP_ .QN),
    .end_present   (~u_netlist.\u_packet.end_present$_DFFE_PP_ .QN),
    .grid_wr_valid (~u_netlist.\u_packet.grid_wr_valid$_DFFE_PP_ .QN)
  );

endmodule
