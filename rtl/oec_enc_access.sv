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
  input  logic                  start_coming,         // a start may read program RAM 0, header and sequence next cycle
  input  logic                  deferred_valid,

  // RAM OUTPUTS
  input  logic [1:0][127:0]     program_data,
  input  logic [63:0]           header_data,
  input  logic [63:0]           sequence_data,

  // PORT OWNERSHIP IN THIS CYCLE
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

  logic       granted;
  logic       busy;
  logic [4:0] wait_count;
  logic       forced;
  logic       pending;
  logic       free;
  logic       perform;
  logic       block;
  logic       sequence_write;
  logic       start_port;
  logic [1:0] access_select;
  logic       access_half;

  // DECISION FOR THE NEXT CYCLE
  // The port is chosen a cycle ahead, so the engine sees its RAM ports taken from registers.
  assign pending = ram_request && !granted && !busy && !ram_done && !rst;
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

  // A sequence write is never forced, because a deferred commit must reach the RAM first. The
  // look-ahead for a start comes from the host port late in the cycle, so it acts last.
  assign start_port = ram_select != 2'd1 && !sequence_write;
  assign perform = pending && ((free && !(start_coming && start_port)) || (forced && !sequence_write));

  // The engine loses one cycle when a sequence write has waited 16 cycles: the bubble gives
  // the deferred commit a free write cycle.
  assign block = pending && sequence_write && forced && !perform;

  // A performed access leaves pending low from the next cycle, which clears the count.
  always_ff @(posedge clk) begin
    if (rst || !pending || (forced && sequence_write)) begin
      wait_count <= '0;
    end else if (!forced) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  // TAKEN PORTS
  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= 1'b0;
      program_taken <= '0;
      header_taken <= 1'b0;
      sequence_taken <= 1'b0;
      register_write <= 1'b0;
      steal <= 1'b0;
      pass_block <= 1'b0;
    end else begin
      granted <= perform;
      program_taken[0] <= perform && ram_select == 2'd0;
      program_taken[1] <= perform && ram_select == 2'd1;
      header_taken <= perform && ram_select == 2'd2;
      sequence_taken <= perform && ram_select == 2'd3 && !ram_write;
      register_write <= perform && sequence_write;
      steal <= (perform && forced) || block;
      pass_block <= block;
    end
  end

  assign program_taken_read = program_taken & {2{!ram_write}};
  assign header_taken_read = header_taken && !ram_write;

  // The done pulse follows a taken port even into a core reset, so no access is repeated.
  always_ff @(posedge clk) begin
    busy <= granted;
    ram_done <= busy;
  end

  // The request holds its select until done, so the copy follows it while it waits.
  always_ff @(posedge clk) begin
    if (pending) begin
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
