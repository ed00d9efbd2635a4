// Decode scatter and scale stages with the two price scalers.
module oec_dec_scale
  import oec_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // FROM THE WALK
  input  logic              emit,
  output logic              scatter_free,
  input  logic              emit_end,
  input  logic [8*WINDOW_BYTES-1:0] emit_window,
  input  logic [31:0][5:0]  emit_lane_index,
  input  logic [31:0]       emit_lane_enable,
  input  logic [31:0]       emit_mask,
  input  logic [31:0][1:0]  emit_code,
  input  logic [1:0]        emit_price_valid,
  input  logic [1:0][151:0] emit_price_bytes, // from the price's byte rounded down to 16
  input  logic [1:0][3:0]   emit_price_offset,
  input  logic [1:0][2:0]   emit_exponent,
  input  logic [1:0][1:0]   emit_size,
  input  logic [1:0][2:0]   emit_target,
  input  logic              emit_seq_valid,
  input  logic [31:0]       emit_seq_value,
  input  logic              emit_seq_high,
  input  logic              emit_order_valid,
  input  logic [9:0]        emit_order_id,
  input  logic              emit_order_high,
  input  logic              emit_beat_done,
  input  logic              emit_last,
  input  logic              emit_sure,
  input  logic              emit_beat0,
  input  logic              emit_first,
  input  logic [5:0]        emit_keep,
  input  logic [7:0]        emit_session,
  input  logic              emit_malformed,
  input  logic              emit_unknown,

  // TO THE CHECK STAGE
  input  logic              advance,          // scatter, scale 1 and scale 2 move together
  output logic              scaled_valid,
  output logic              scaled_end,
  output logic [255:0]      scaled_lanes,
  output logic [31:0]       scaled_mask,
  output logic [31:0][1:0]  scaled_code,
  output logic [1:0]        scaled_price_valid,
  output logic [1:0][2:0]   scaled_target,
  output logic [1:0][51:0]  scaled_product,
  output logic [1:0]        scaled_overflow,
  output logic              scaled_seq_valid,
  output logic [31:0]       scaled_seq_value,
  output logic              scaled_seq_high,
  output logic              scaled_order_valid,
  output logic [9:0]        scaled_order_id,
  output logic              scaled_order_high,
  output logic              scaled_beat_done,
  output logic              scaled_last,
  output logic              scaled_sure,
  output logic              scaled_beat0,
  output logic              scaled_first,
  output logic [5:0]        scaled_keep,
  output logic [7:0]        scaled_session,
  output logic              scaled_malformed,
  output logic              scaled_unknown
);

  typedef struct packed {
    logic             finish;                 // end-of-message marker
    logic [31:0]      mask;
    logic [31:0][1:0] code;
    logic [1:0]       price_valid;
    logic [1:0][2:0]  target;
    logic             seq_valid;
    logic [31:0]      seq_value;
    logic             seq_high;
    logic             order_valid;
    logic [9:0]       order_id;
    logic             order_high;
    logic             beat_done;
    logic             last;
    logic             sure;
    logic             beat0;
    logic             first;
    logic [5:0]       keep;
    logic [7:0]       session;
    logic             malformed;
    logic             unknown;
  } partial_t;

  partial_t incoming;

  always_comb begin
    incoming.finish = emit_end;
    incoming.mask = emit_mask;
    incoming.code = emit_code;
    incoming.price_valid = emit_price_valid;
    incoming.target = emit_target;
    incoming.seq_valid = emit_seq_valid;
    incoming.seq_value = emit_seq_value;
    incoming.seq_high = emit_seq_high;
    incoming.order_valid = emit_order_valid;
    incoming.order_id = emit_order_id;
    incoming.order_high = emit_order_high;
    incoming.beat_done = emit_beat_done;
    incoming.last = emit_last;
    incoming.sure = emit_sure;
    incoming.beat0 = emit_beat0;
    incoming.first = emit_first;
    incoming.keep = emit_keep;
    incoming.session = emit_session;
    incoming.malformed = emit_malformed;
    incoming.unknown = emit_unknown;
  end

  // SCATTER
  partial_t    scatter;
  logic        scatter_valid;
  logic [1:0][151:0] price_bytes;
  logic [1:0][3:0]   price_offset;
  logic [1:0][31:0]  mantissa;
  logic [1:0][2:0]  exponent;
  logic [1:0][1:0]  size;
  logic [8*WINDOW_BYTES-1:0] window;
  logic [31:0][5:0] lane_index;
  logic [31:0]      lane_enable;
  logic        scatter_clk;

  assign scatter_free = !scatter_valid || advance;

  oec_clock_gate u_scatter_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (scatter_clk)
  );

  always_ff @(posedge scatter_clk) begin
    scatter <= incoming;
    price_bytes <= emit_price_bytes;
    price_offset <= emit_price_offset;
    exponent <= emit_exponent;
    size <= emit_size;
    window <= emit_window;
    lane_index <= emit_lane_index;
    lane_enable <= emit_lane_enable;
  end

  // PRICE SHIFT
  // The last four stages of each price's narrow shifter.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [7:0] narrow [0:4][19];

      for (int k = 0; k < 19; k++) begin
        narrow[4][k] = price_bytes[s][8*k +: 8];
      end

      for (int t = 3; t >= 0; t--) begin
        for (int k = 0; k < 19; k++) begin
          narrow[t][k] = 8'd0;
          if (k < 4 + (1 << t) - 1) begin
            narrow[t][k] = price_offset[s][t] ? narrow[t + 1][k + (1 << t)] : narrow[t + 1][k];
          end
        end
      end

      for (int b = 0; b < 4; b++) begin
        mantissa[s][8*b +: 8] = narrow[0][b];
      end
    end
  end

  // LANE SELECT
  logic [255:0] lanes;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      logic [7:0] value;
      value = 8'd0;
      for (int k = 0; k < WINDOW_BYTES; k++) begin
        if (lane_index[p] == 6'(k)) begin
          value = value | window[8*k +: 8];
        end
      end
      lanes[8*p +: 8] = lane_enable[p] ? value : 8'd0;
    end
  end

  // SCALE 1 AND SCALE 2
  partial_t scale1;
  partial_t scale2;
  logic [255:0] scale1_lanes;
  logic [255:0] scale2_lanes;
  logic     scale1_valid;
  logic     scale2_valid;
  logic     scale1_clk;
  logic     scale2_clk;

  oec_clock_gate u_scale1_gate (
    .clk         (clk),
    .enable      (advance && scatter_valid),
    .test_enable (scan_en),
    .gated_clk   (scale1_clk)
  );

  oec_clock_gate u_scale2_gate (
    .clk         (clk),
    .enable      (advance && scale1_valid),
    .test_enable (scan_en),
    .gated_clk   (scale2_clk)
  );

  always_ff @(posedge scale1_clk) begin
    scale1 <= scatter;
    scale1_lanes <= lanes;
  end

  always_ff @(posedge scale2_clk) begin
    scale2 <= scale1;
    scale2_lanes <= scale1_lanes;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scatter_valid <= 1'b0;
      scale1_valid <= 1'b0;
      scale2_valid <= 1'b0;
    end else begin
      if (advance) begin
        scale1_valid <= scatter_valid;
        scale2_valid <= scale1_valid;
      end

      if (emit) begin
        scatter_valid <= 1'b1;
      end else if (advance) begin
        scatter_valid <= 1'b0;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_scaler
    oec_price_scaler u_scaler (
      .clk      (clk),
      .enable   (advance),
      .mantissa (mantissa[s]),
      .exponent (exponent[s]),
      .size     (size[s]),
      .product  (scaled_product[s]),
      .overflow (scaled_overflow[s])
    );
  end

  // CHECK STAGE SIDE
  assign scaled_valid = scale2_valid;
  assign scaled_end = scale2.finish;
  assign scaled_lanes = scale2_lanes;
  assign scaled_mask = scale2.mask;
  assign scaled_code = scale2.code;
  assign scaled_price_valid = scale2.price_valid;
  assign scaled_target = scale2.target;
  assign scaled_seq_valid = scale2.seq_valid;
  assign scaled_seq_value = scale2.seq_value;
  assign scaled_seq_high = scale2.seq_high;
  assign scaled_order_valid = scale2.order_valid;
  assign scaled_order_id = scale2.order_id;
  assign scaled_order_high = scale2.order_high;
  assign scaled_beat_done = scale2.beat_done;
  assign scaled_last = scale2.last;
  assign scaled_sure = scale2.sure;
  assign scaled_beat0 = scale2.beat0;
  assign scaled_first = scale2.first;
  assign scaled_keep = scale2.keep;
  assign scaled_session = scale2.session;
  assign scaled_malformed = scale2.malformed;
  assign scaled_unknown = scale2.unknown;

endmodule
