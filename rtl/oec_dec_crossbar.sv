// Decode window shifter and price byte select, ahead of the scatter register.
module oec_dec_crossbar
  import oec_pkg::*;
(
  input  logic [8*(TAIL_BYTES+64)-1:0] buffer,  // tail, current beat, next beat
  input  logic [3:0][5:0]  base,              // window start in the buffer, four copies
  input  logic [1:0][5:0]  price_index,
  input  logic [1:0]       price_enable,
  output logic [8*WINDOW_BYTES-1:0] window_bytes,
  output logic [1:0][151:0] price_bytes      // 19 bytes from the price's byte rounded down to 16
);

  localparam int BUFFER = TAIL_BYTES + 64;
  localparam int WINDOW = WINDOW_BYTES;
  localparam int SPAN = WINDOW + 63;          // widest intermediate of the window shifter

  // WINDOW
  // A six-stage byte shifter, widest stage first. Each stage splits its selects over the four
  // copies of the offset, so no offset flop drives more than a quarter of the shifter.
  logic [7:0] stage [7][SPAN];
  logic [7:0] window [WINDOW];

  always_comb begin
    for (int k = 0; k < SPAN; k++) begin
      stage[6][k] = k < BUFFER ? buffer[8*k +: 8] : 8'd0;
    end

    for (int s = 5; s >= 0; s--) begin
      for (int k = 0; k < SPAN; k++) begin
        logic [5:0] offset;
        offset = base[(k * 4) / (WINDOW + (1 << s) - 1)];
        stage[s][k] = 8'd0;
        if (k < WINDOW + (1 << s) - 1) begin
          stage[s][k] = offset[s] ? stage[s + 1][k + (1 << s)] : stage[s + 1][k];
        end
      end
    end

    for (int k = 0; k < WINDOW; k++) begin
      window[k] = stage[0][k];
      window_bytes[8*k +: 8] = stage[0][k];
    end
  end

  // PRICE MANTISSAS
  // The narrow shifter of each price takes its two widest stages here. The scatter stage
  // finishes the shift on the low four index bits, to keep the walk stage short.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [7:0] narrow [4:6][SPAN];
      logic [5:0] index;

      index = price_index[s];

      for (int k = 0; k < SPAN; k++) begin
        narrow[6][k] = k < WINDOW ? window[k] : 8'd0;
      end

      for (int t = 5; t >= 4; t--) begin
        for (int k = 0; k < SPAN; k++) begin
          narrow[t][k] = 8'd0;
          if (k < 4 + (1 << t) - 1) begin
            narrow[t][k] = index[t] ? narrow[t + 1][k + (1 << t)] : narrow[t + 1][k];
          end
        end
      end

      for (int k = 0; k < 19; k++) begin
        price_bytes[s][8*k +: 8] = price_enable[s] ? narrow[4][k] : 8'd0;
      end
    end
  end

endmodule
