// Register access to the decoder RAMs, in a free port cycle or one stolen after 16 cycles.
module oec_dec_access (
  input  logic         clk,
  input  logic         rst,

  // REGISTER PORT SIDE
  input  logic         ram_request,
  input  logic [1:0]   ram_select,
  input  logic         ram_write,
  input  logic         ram_half,               // sequence number of an odd session
  output logic         ram_done,
  output logic [127:0] ram_read_data,

  // ENGINE USE THIS CYCLE
  input  logic         use_program0,
  input  logic         use_program1,
  input  logic         use_header,
  input  logic         use_sequence_read,
  input  logic         use_sequence_write,

  // STOLEN PORTS AND GRANTS
  output logic         block_program0,
  output logic         block_program1,
  output logic         block_header,
  output logic         block_sequence_read,
  output logic         block_sequence_write,
  output logic         grant_program0,
  output logic         grant_program1,
  output logic         grant_header,
  output logic         grant_sequence_read,
  output logic         grant_sequence_write,

  // RAM OUTPUTS
  input  logic [127:0] program0_data,
  input  logic [127:0] program1_data,
  input  logic [63:0]  header_data,
  input  logic [63:0]  sequence_data
);

  localparam int STEAL_WAIT = 16;

  logic       busy;                           // performed, waiting for the request to drop
  logic       pending;
  logic [4:0] waited;
  logic       steal;
  logic [4:0] port;                           // program 0, program 1, header, sequence read, write
  logic [4:0] engine;
  logic       grant;

  assign pending = ram_request && !busy && !rst;
  assign steal = pending && waited == 5'(STEAL_WAIT);

  always_comb begin
    port = 5'd0;
    unique case (ram_select)
      2'd0: port[0] = 1'b1;
      2'd1: port[1] = 1'b1;
      2'd2: port[2] = 1'b1;
      default: begin
        port[3] = !ram_write;
        port[4] = ram_write;
      end
    endcase
  end

  assign engine = {use_sequence_write, use_sequence_read, use_header, use_program1, use_program0};

  assign block_program0 = steal && port[0];
  assign block_program1 = steal && port[1];
  assign block_header = steal && port[2];
  assign block_sequence_read = steal && port[3];
  assign block_sequence_write = steal && port[4];

  // Each grant looks only at its own port, so no engine read reaches another port's grant.
  assign grant_program0 = pending && port[0] && (steal || !engine[0]);
  assign grant_program1 = pending && port[1] && (steal || !engine[1]);
  assign grant_header = pending && port[2] && (steal || !engine[2]);
  assign grant_sequence_read = pending && port[3] && (steal || !engine[3]);
  assign grant_sequence_write = pending && port[4] && (steal || !engine[4]);
  assign grant = grant_program0 || grant_program1 || grant_header
                 || grant_sequence_read || grant_sequence_write;

  // WAIT AND ACKNOWLEDGE
  logic [1:0] done_select;
  logic       done_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      waited <= 5'd0;
      ram_done <= 1'b0;
    end else begin
      ram_done <= grant;

      if (grant) begin
        busy <= 1'b1;
      end else if (!ram_request) begin
        busy <= 1'b0;
      end

      if (!pending || grant) begin
        waited <= 5'd0;
      end else if (waited != 5'(STEAL_WAIT)) begin
        waited <= waited + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      done_select <= ram_select;
      done_half <= ram_half;
    end
  end

  always_comb begin
    unique case (done_select)
      2'd0: ram_read_data = program0_data;
      2'd1: ram_read_data = program1_data;
      2'd2: ram_read_data = {64'd0, header_data};
      default: ram_read_data = {96'd0, done_half ? sequence_data[63:32] : sequence_data[31:0]};
    endcase
  end

endmodule
