// Binary order-entry codec: host orders to exchange messages and exchange responses back to the host.
module cheviot_oec
  import oec_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // HOST TO ENCODER
  input  logic         host_in_tvalid,
  output logic         host_in_tready,
  input  logic [255:0] host_in_tdata,
  input  logic [31:0]  host_in_tkeep,
  input  logic         host_in_tlast,
  input  logic [7:0]   host_in_tuser,

  // DECODER TO HOST
  output logic         host_out_tvalid,
  input  logic         host_out_tready,
  output logic [255:0] host_out_tdata,
  output logic [31:0]  host_out_tkeep,
  output logic         host_out_tlast,
  output logic [15:0]  host_out_tuser,

  // ENCODER TO WIRE
  output logic         wire_out_tvalid,
  input  logic         wire_out_tready,
  output logic [255:0] wire_out_tdata,
  output logic [31:0]  wire_out_tkeep,
  output logic         wire_out_tlast,
  output logic [15:0]  wire_out_tuser,

  // WIRE TO DECODER
  input  logic         wire_in_tvalid,
  output logic         wire_in_tready,
  input  logic [255:0] wire_in_tdata,
  input  logic [31:0]  wire_in_tkeep,
  input  logic         wire_in_tlast,
  input  logic [7:0]   wire_in_tuser,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

endmodule
