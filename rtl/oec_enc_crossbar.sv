// Encoder byte-lane crossbar: lane selects, gather from the source window and the scale-stage delay.
module oec_enc_crossbar
  import oec_pkg::*;
#(
  parameter int TAIL_KEEP = (TAIL_BYTES > 0) ? TAIL_BYTES : 1
)
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  hold,

  // DECODE STAGE
  input  logic                  pass_issue,
  input  logic                  pass_window_b,
  input  logic                  pass_passthrough,
  input  logic [3:0]            pass_active,
  input  logic [3:0][2:0]       pass_kind,
  input  logic [3:0][1:0]       pass_size,
  input  logic [3:0][2:0]       pass_exponent,
  input  logic [3:0]            pass_outside,
  input  logic [3:0][5:0]       pass_start,
  input  logic [3:0][4:0]       pass_lane,
  input  logic [3:0][31:0]      pass_lanes,
  input  logic [3:0]            pass_slot,
  input  logic                  pass_beat_first,
  input  logic                  pass_word_first,
  input  logic                  pass_beat_last,
  input  logic                  pass_tlast,
  input  logic                  pass_message_start,
  input  logic [31:0]           pass_keep,
  input  logic [7:0]            pass_session,
  input  logic [15:0]           pass_order_index,
  input  logic [7:0]            pass_status,
  input  logic [255:0]          source_current,
  input  logic [255:0]          source_next,
  input  logic [8*TAIL_KEEP-1:0] source_tail,
  input  logic [5:0]            source_count,         // present bytes, a prefix of the window

  // SELECT STAGE TO THE PRICE SCALERS
  output logic [1:0][31:0]      scale_mantissa,
  output logic [1:0][2:0]       scale_exponent,
  output logic [1:0][1:0]       scale_size,

  // SCALE STAGE
  output logic                  lane_valid,
  output logic [31:0][7:0]      lane_data,            // field byte offset for sequence lanes
  output logic [31:0][1:0]      lane_kind,            // 0 data, 1 price 0, 2 price 1, 3 sequence number
  output logic [31:0]           lane_write,
  output logic [31:0][1:0]      lane_priority,
  output logic [1:0]            lane_price_used,
  output logic [1:0][4:0]       lane_price_lane,      // output lane of the first byte of each price
  output logic                  lane_beat_first,
  output logic                  lane_word_first,
  output logic                  lane_beat_last,
  output logic                  lane_tlast,
  output logic                  lane_message_start,
  output logic [31:0]           lane_keep,
  output logic [7:0]            lane_session,
  output logic [7:0]            lane_status,
  output logic                  lane_has_sequence
);

  localparam int W = WINDOW_BYTES;
  localparam int T = TAIL_BYTES;

  localparam logic [2:0] CODE_NONE = 3'd0;
  localparam logic [2:0] CODE_COPY = 3'd1;
  localparam logic [2:0] CODE_RAW = 3'd2;
  localparam logic [2:0] CODE_ZERO = 3'd3;
  localparam logic [2:0] CODE_PRICE0 = 3'd4;
  localparam logic [2:0] CODE_PRICE1 = 3'd5;
  localparam logic [2:0] CODE_SEQUENCE = 3'd6;
  localparam logic [2:0] CODE_ORDER = 3'd7;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_PRICE0 = 2'd1;
  localparam logic [1:0] KIND_PRICE1 = 2'd2;
  localparam logic [1:0] KIND_SEQUENCE = 2'd3;

  // SOURCE WINDOW
  logic [W-1:0][7:0] window;

  always_comb begin
    for (int k = 0; k < W; k++) begin
      if (k < T) begin
        window[k] = pass_window_b ? source_current[8*(32-T+k) +: 8] : source_tail[8*k +: 8];
      end else begin
        window[k] = pass_window_b ? source_next[8*(k-T) +: 8] : source_current[8*(k-T) +: 8];
      end
    end
  end

  // LANE SELECTS
  logic [31:0][2:0] select_code;
  logic [31:0][5:0] select_index;
  logic [31:0][1:0] select_priority;

  always_comb begin
    for (int l = 0; l < 32; l++) begin
      logic [1:0] winner;
      logic       hit;
      logic [2:0] offset;

      hit = 1'b0;
      winner = 2'd0;
      for (int i = 0; i < OPS_PER_WORD; i++) begin
        if (pass_active[i] && pass_lanes[i][l]) begin
          hit = 1'b1;
          winner = 2'(i);
        end
      end

      offset = 3'(l) - pass_lane[winner][2:0];
      select_priority[l] = winner;
      select_index[l] = {3'b000, offset};
      select_code[l] = CODE_NONE;

      if (pass_passthrough) begin
        select_code[l] = CODE_RAW;
        select_index[l] = 6'(T + l);
      end else if (hit) begin
        case (pass_kind[winner])
          OP_COPY: begin
            select_code[l] = pass_outside[winner] ? CODE_ZERO : CODE_COPY;
            select_index[l] = pass_start[winner] + 6'(offset);
          end
          OP_PRICE: select_code[l] = pass_slot[winner] ? CODE_PRICE1 : CODE_PRICE0;
          OP_SEQ: select_code[l] = CODE_SEQUENCE;
          default: select_code[l] = CODE_ORDER;
        endcase
      end
    end
  end

  // PRICE MANTISSAS
  logic [1:0][31:0] mantissa_next;
  logic [1:0][2:0]  exponent_next;
  logic [1:0][1:0]  size_next;
  logic [1:0][4:0]  price_lane_next;
  logic [1:0]       price_used_next;
  logic             has_sequence_next;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [5:0] start;
      logic       outside;

      start = '0;
      outside = 1'b0;
      exponent_next[s] = '0;
      size_next[s] = '0;
      price_lane_next[s] = '0;
      price_used_next[s] = 1'b0;
      for (int i = 0; i < OPS_PER_WORD; i++) begin
        if (pass_active[i] && pass_kind[i] == OP_PRICE && pass_slot[i] == s[0]) begin
          start = start | pass_start[i];
          outside = outside | pass_outside[i];
          exponent_next[s] = exponent_next[s] | pass_exponent[i];
          size_next[s] = size_next[s] | pass_size[i];
          price_lane_next[s] = price_lane_next[s] | pass_lane[i];
          price_used_next[s] = 1'b1;
        end
      end

      for (int b = 0; b < 4; b++) begin
        logic [7:0] value;
        logic       present;
        value = '0;
        for (int k = 0; k < W; k++) begin
          if (6'(k) == start + 6'(b)) begin
            value = window[k];
          end
        end
        present = (start + 6'(b)) < source_count;
        mantissa_next[s][8*b +: 8] = (present && !outside) ? value : 8'h00;
      end
    end

    has_sequence_next = 1'b0;
    for (int i = 0; i < OPS_PER_WORD; i++) begin
      if (pass_active[i] && pass_kind[i] == OP_SEQ) begin
        has_sequence_next = 1'b1;
      end
    end
  end

  // SOURCE CHECK
  // A field runs past the end of the message exactly when its last source byte is absent.
  logic [3:0] source_malformed;

  always_comb begin
    for (int i = 0; i < OPS_PER_WORD; i++) begin
      logic [5:0] last_byte;
      logic       present;

      last_byte = pass_start[i] + ((pass_kind[i] == OP_PRICE) ? 6'd3 : (6'd1 << pass_size[i]) - 6'd1);
      present = last_byte < source_count;
      source_malformed[i] = pass_active[i] && (pass_kind[i] == OP_COPY || pass_kind[i] == OP_PRICE)
                         && (pass_outside[i] || !present);
    end
  end

  // SELECT STAGE REGISTERS
  logic                  select_valid;
  logic [W-1:0][7:0]     select_window;
  logic [5:0]            select_source_count;
  logic [31:0][2:0]      select_code_q;
  logic [31:0][5:0]      select_index_q;
  logic [31:0][1:0]      select_priority_q;
  logic [1:0]            select_price_used;
  logic [1:0][4:0]       select_price_lane;
  logic                  select_beat_first;
  logic                  select_word_first;
  logic                  select_beat_last;
  logic                  select_tlast;
  logic                  select_message_start;
  logic [31:0]           select_keep;
  logic [7:0]            select_session;
  logic [15:0]           select_order_index;
  logic [7:0]            select_status;
  logic                  select_has_sequence;
  logic                  select_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else if (!hold) begin
      select_valid <= pass_issue;
    end
  end

  oec_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (pass_issue),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_window <= window;
    select_source_count <= source_count;
    select_code_q <= select_code;
    select_index_q <= select_index;
    select_priority_q <= select_priority;
    scale_mantissa <= mantissa_next;
    scale_exponent <= exponent_next;
    scale_size <= size_next;
    select_price_used <= price_used_next;
    select_price_lane <= price_lane_next;
    select_beat_first <= pass_beat_first;
    select_word_first <= pass_word_first;
    select_beat_last <= pass_beat_last;
    select_tlast <= pass_tlast;
    select_message_start <= pass_message_start;
    select_keep <= pass_keep;
    select_session <= pass_session;
    select_order_index <= pass_order_index;
    select_has_sequence <= has_sequence_next;
    select_status <= pass_status | (8'(|source_malformed) << ST_MALFORMED);
  end

  // GATHER
  logic [31:0][7:0] gather_data;
  logic [31:0][1:0] gather_kind;
  logic [31:0]      gather_write;

  always_comb begin
    for (int l = 0; l < 32; l++) begin
      logic [7:0] value;
      logic       present;

      value = '0;
      for (int k = 0; k < W; k++) begin
        if (select_index_q[l] == 6'(k)) begin
          value = select_window[k];
        end
      end
      present = select_index_q[l] < select_source_count;

      gather_data[l] = '0;
      gather_kind[l] = KIND_DATA;
      gather_write[l] = 1'b1;
      case (select_code_q[l])
        CODE_COPY: begin
          gather_data[l] = present ? value : 8'h00;
        end
        CODE_RAW: gather_data[l] = value;
        CODE_ZERO: gather_data[l] = 8'h00;
        CODE_PRICE0: gather_kind[l] = KIND_PRICE0;
        CODE_PRICE1: gather_kind[l] = KIND_PRICE1;
        CODE_SEQUENCE: begin
          gather_kind[l] = KIND_SEQUENCE;
          gather_data[l] = {5'b00000, select_index_q[l][2:0]};
        end
        CODE_ORDER: begin
          if (select_index_q[l][2:0] == 3'd0) begin
            gather_data[l] = select_order_index[7:0];
          end else if (select_index_q[l][2:0] == 3'd1) begin
            gather_data[l] = select_order_index[15:8];
          end
        end
        default: gather_write[l] = 1'b0;
      endcase
    end
  end

  // GATHER STAGE REGISTERS
  logic                  gather_valid;
  logic [31:0][7:0]      gather_data_q;
  logic [31:0][1:0]      gather_kind_q;
  logic [31:0]           gather_write_q;
  logic [31:0][1:0]      gather_priority_q;
  logic [1:0]            gather_price_used;
  logic [1:0][4:0]       gather_price_lane;
  logic                  gather_beat_first;
  logic                  gather_word_first;
  logic                  gather_beat_last;
  logic                  gather_tlast;
  logic                  gather_message_start;
  logic [31:0]           gather_keep;
  logic [7:0]            gather_session;
  logic [7:0]            gather_status;
  logic                  gather_has_sequence;
  logic                  gather_clock;
  logic                  gather_load;

  assign gather_load = !hold && select_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_valid <= 1'b0;
    end else if (!hold) begin
      gather_valid <= select_valid;
    end
  end

  oec_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (gather_load),
    .test_enable (scan_en),
    .gated_clk   (gather_clock)
  );

  always_ff @(posedge gather_clock) begin
    gather_data_q <= gather_data;
    gather_kind_q <= gather_kind;
    gather_write_q <= gather_write;
    gather_priority_q <= select_priority_q;
    gather_price_used <= select_price_used;
    gather_price_lane <= select_price_lane;
    gather_beat_first <= select_beat_first;
    gather_word_first <= select_word_first;
    gather_beat_last <= select_beat_last;
    gather_tlast <= select_tlast;
    gather_message_start <= select_message_start;
    gather_keep <= select_keep;
    gather_session <= select_session;
    gather_has_sequence <= select_has_sequence;
    gather_status <= select_status;
  end

  // SCALE STAGE REGISTERS
  logic scale_clock;
  logic scale_load;

  assign scale_load = !hold && gather_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else if (!hold) begin
      lane_valid <= gather_valid;
    end
  end

  oec_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_load),
    .test_enable (scan_en),
    .gated_clk   (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    lane_data <= gather_data_q;
    lane_kind <= gather_kind_q;
    lane_write <= gather_write_q;
    lane_priority <= gather_priority_q;
    lane_price_used <= gather_price_used;
    lane_price_lane <= gather_price_lane;
    lane_beat_first <= gather_beat_first;
    lane_word_first <= gather_word_first;
    lane_beat_last <= gather_beat_last;
    lane_tlast <= gather_tlast;
    lane_message_start <= gather_message_start;
    lane_keep <= gather_keep;
    lane_session <= gather_session;
    lane_status <= gather_status;
    lane_has_sequence <= gather_has_sequence;
  end

endmodule
