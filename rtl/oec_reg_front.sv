// Register clock side of the register port handshake.
module oec_reg_front (
  input  logic        reg_clk,
  input  logic        reg_rst,

  // REGISTER PORT PINS
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CROSSING TO THE CORE
  output logic        request_level,        // through a synchronizer
  output logic        held_write,           // held from the request until the next one
  output logic [15:0] held_address,
  output logic [31:0] held_data,
  input  logic        ack_seen,             // core acknowledge after its synchronizer
  input  logic [31:0] read_word             // stable while the core acknowledge is high
);

  logic start;
  logic answer;

  // A request starts only after the core has dropped the acknowledge of the one before.
  assign start = !reg_rst && reg_req && !request_level && !reg_ack && !ack_seen;
  assign answer = request_level && ack_seen;

  // HANDSHAKE LEVELS
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end else if (answer) begin
        request_level <= 1'b0;
      end

      if (answer) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // HELD REQUEST AND READ DATA
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_write <= reg_we;
      held_address <= reg_addr;
      held_data <= reg_wdata;
    end

    if (answer) begin
      reg_rdata <= read_word;
    end
  end

endmodule
