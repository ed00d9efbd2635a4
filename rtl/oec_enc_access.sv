// Encoder register access: takes template and sequence RAM ports for the register port.
module oec_enc_access
  import oec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // REGISTER PORT
  input  logic                  ram_request,
  input  logic [1:0]            ram_select,
  input  logic                  ram_write,
  input  logic                  ram_half,             // sequence reads: odd session
  output logic                  ram_done,
  output logic [127:0]          ram_read_data,

  // ENGINE USE
  input  logic [1:0]            program_live,
  input  logic [1:0]            program_wanted,
  input  logic                  header_live,
  input  logic                  header_wanted,
  input  logic                  sequence_live,
  input  logic                  sequence_wanted,
  input  logic                  deferred_valid,

  // RAM OUTPUTS
  input  logic [1:0][127:0]     program_data,
  input  logic [63:0]           header_data,
  input  logic [63:0]           sequence_data,

  // PORT OWNERSHIP AT THIS EDGE
  output logic [1:0]            program_taken,
  output logic [1:0]            program_taken_read,
  output logic                  header_taken,
  output logic                  header_taken_read,
  output logic                  sequence_taken,
  output logic                  register_write,
  output logic                  steal,
  output logic                  pass_block
);

  localparam logic [4:0] WAIT_LIMIT = 5'd16;

  logic       busy;
  logic [4:0] wait_count;
  logic       forced;
  logic       pending;
  logic       free;
  logic       perform;
  logic       sequence_write;
  logic [1:0] access_select;
  logic       access_half;

  assign pending = ram_request && !busy && !ram_done && !rst;
  assign forced = wait_count == WAIT_LIMIT;
  assign sequence_write = ram_select == 2'd3 && ram_write;

  // Writes leave the RAM output alone, so only a read has to wait for live data to be taken.
  always_comb begin
    case (ram_select)
      2'd0: free = !program_wanted[0] && (ram_write || !program_live[0]);
      2'd1: free = !program_wanted[1] && (ram_write || !program_live[1]);
      2'd2: free = !header_wanted && (ram_write || !header_live);
      default: free = ram_write ? !deferred_valid : (!sequence_wanted && !sequence_live);
    endcase
  end

  // A sequence write is never forced, because a deferred commit must reach the RAM first.
  assign perform = pending && (free || (forced && !sequence_write));

  always_comb begin
    program_taken = '0;
    program_taken[0] = perform && ram_select == 2'd0;
    program_taken[1] = perform && ram_select == 2'd1;
    program_taken_read = program_taken & {2{!ram_write}};
  end

  assign header_taken = perform && ram_select == 2'd2;
  assign header_taken_read = header_taken && !ram_write;
  assign sequence_taken = perform && ram_select == 2'd3 && !ram_write;
  assign register_write = perform && sequence_write;

  // The engine loses one cycle when a sequence write has waited 16 cycles: the bubble gives
  // the deferred commit a free write cycle.
  assign pass_block = pending && sequence_write && forced && !perform;
  assign steal = (perform && forced) || pass_block;

  always_ff @(posedge clk) begin
    if (rst || !pending || perform || pass_block) begin
      wait_count <= '0;
    end else if (!forced) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  // The done pulse follows the access even into a core reset, so no access is repeated.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= perform;
    end
    ram_done <= busy;
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      access_select <= ram_select;
      access_half <= ram_half;
    end
  end

  logic read_clock;

  oec_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    case (access_select)
      2'd0: ram_read_data <= program_data[0];
      2'd1: ram_read_data <= program_data[1];
      2'd2: ram_read_data <= {64'h0, header_data};
      default: ram_read_data <= {96'h0, access_half ? sequence_data[63:32] : sequence_data[31:0]};
    endcase
  end

endmodule
