// Message, fault and stall counters of the register map.
module oec_reg_counters (
  input  logic             clk,
  input  logic             rst,

  // WIRE_OUT AND HOST_OUT HANDSHAKES
  input  logic             enc_valid,
  input  logic             enc_ready,
  input  logic             enc_last,
  input  logic [7:0]       enc_status,
  input  logic             dec_valid,
  input  logic             dec_ready,
  input  logic             dec_last,
  input  logic [7:0]       dec_status,

  // ENGINE STALLS
  input  logic             enc_stall,
  input  logic             dec_stall,

  // ENC_MESSAGES, DEC_MESSAGES, ENC_FAULTS, DEC_FAULTS, ENC_STALLS, DEC_STALLS
  output logic [5:0][31:0] counts
);

  logic       enc_end;
  logic       dec_end;
  logic [5:0] event_now;
  logic [5:0] event_held;

  assign enc_end = enc_valid && enc_ready && enc_last;
  assign dec_end = dec_valid && dec_ready && dec_last;
  assign event_now[0] = enc_end;
  assign event_now[1] = dec_end;
  assign event_now[2] = enc_end && enc_status != 8'd0;
  assign event_now[3] = dec_end && dec_status != 8'd0;
  assign event_now[4] = enc_stall;
  assign event_now[5] = dec_stall;

  // Events are registered first to keep the port and stall timing off the incrementers.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_held <= '0;
      counts <= '0;
    end else begin
      event_held <= event_now;
      for (int i = 0; i < 6; i++) begin
        if (event_held[i]) begin
          counts[i] <= counts[i] + 32'd1;
        end
      end
    end
  end

endmodule
