// Decode walk stage, which places the source window and walks repeating groups.
module oec_dec_walk
  import oec_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // WIRE BEATS
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [255:0]      in_data,
  input  logic [31:0]       in_keep,
  input  logic              in_last,
  output logic              in_first,         // the next beat taken starts a message

  // PROGRAM ITEMS
  input  logic              item_valid,
  output logic              item_pop,
  input  logic [3:0]        item_active,      // field operations placed against their windows
  input  logic [3:0]        item_price,
  input  logic [3:0]        item_seq,
  input  logic [3:0]        item_order,
  input  logic [3:0][1:0]   item_size,
  input  logic [3:0][2:0]   item_exponent,
  input  logic [3:0][5:0]   item_index,
  input  logic [3:0][5:0]   item_delta,
  input  logic [3:0][5:0]   item_target,
  input  logic [3:0]        item_reachable,
  input  logic [3:0]        item_window_b,
  input  logic [3:0]        item_outside,
  input  logic [3:0][6:0]   item_source_end,
  input  logic              item_group,       // entry word of a repeating group
  input  logic              item_unknown,
  input  logic [5:0]        item_beat,
  input  logic              item_beat_end,
  input  logic              item_words_end,
  input  logic [6:0]        item_beats,
  input  logic [5:0]        item_last_keep,
  input  logic              item_has_group,
  input  logic [7:0]        item_session,
  input  logic [11:0]       item_header,      // group header offset plus TAIL_BYTES

  // SCATTER STAGE
  input  logic              scatter_free,
  output logic              emit,
  output logic              emit_end,
  output logic [8*WINDOW_BYTES-1:0] emit_window,
  output logic [31:0][5:0]  emit_lane_index,
  output logic [31:0]       emit_lane_enable,
  output logic [31:0]       emit_mask,
  output logic [31:0][1:0]  emit_code,
  output logic [1:0]        emit_price_valid,
  output logic [1:0][151:0] emit_price_bytes, // from the price's byte rounded down to 16
  output logic [1:0][3:0]   emit_price_offset,
  output logic [1:0][2:0]   emit_exponent,
  output logic [1:0][1:0]   emit_size,
  output logic [1:0][2:0]   emit_target,
  output logic              emit_seq_valid,
  output logic [31:0]       emit_seq_value,
  output logic              emit_seq_high,
  output logic              emit_order_valid,
  output logic [9:0]        emit_order_id,
  output logic              emit_order_high,
  output logic              emit_beat_done,
  output logic              emit_last,
  output logic              emit_sure,        // emit_last is final
  output logic              emit_beat0,
  output logic              emit_first,
  output logic [5:0]        emit_keep,
  output logic [7:0]        emit_session,
  output logic              emit_malformed,
  output logic              emit_unknown,
  output logic              stall
);

  localparam int DEPTH = 4;
  localparam int TAIL = TAIL_BYTES;
  localparam int BUFFER = TAIL_BYTES + 64;
  localparam logic [1:0] MODE_FIXED = 2'd0;
  localparam logic [1:0] MODE_ENTRY = 2'd1;
  localparam logic [1:0] MODE_COPY = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    WORD,
    BLANK,
    NEXT,
    HEADER,
    ENTRY,
    DRAIN
  } walk_state_t;

  typedef enum logic [2:0] {
    EMIT_NONE,
    EMIT_WORD,
    EMIT_BLANK,
    EMIT_ENTRY,
    EMIT_MARKER
  } emit_kind_t;

  // SOURCE QUEUE
  logic [255:0]     queue_data [DEPTH];
  logic [DEPTH-1:0] queue_last;
  logic [DEPTH-1:0] queue_first;
  logic [5:0]       queue_keep [DEPTH];
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [1:0]       queue_after;
  logic [2:0]       queue_count;
  logic [1:0]       queue_pops;
  logic             accept;
  logic [5:0]       in_count;
  logic             shift;                    // the next beat becomes the current beat
  logic             skip;                     // the next beat is dropped and the one after it taken

  assign in_ready = !rst && queue_count != 3'(DEPTH);
  assign accept = in_valid && in_ready;

  always_comb begin
    in_count = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (in_keep[i]) begin
        in_count = 6'(i + 1);
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic         entry_clk;
    logic [255:0] data;
    logic         last;
    logic         first;
    logic [5:0]   keep;

    oec_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && queue_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
      last <= in_last;
      first <= in_first;
      keep <= in_count;
    end

    assign queue_data[i] = data;
    assign queue_last[i] = last;
    assign queue_first[i] = first;
    assign queue_keep[i] = keep;
  end

  assign queue_after = queue_read == 2'(DEPTH - 1) ? 2'd0 : queue_read + 2'd1;

  // NEXT BEAT
  // The beat after the current one sits in a register of its own, so the window reads only flops.
  logic [255:0] head_data;
  logic         head_valid;
  logic         head_last;
  logic         head_first;
  logic [5:0]   head_keep;
  logic         head_load;
  logic         head_clk;
  logic         queued_valid;
  logic         queued_first;

  assign queued_valid = queue_count != 3'd0;
  assign queued_first = queue_first[queue_read];
  assign head_load = !head_valid || shift || skip;

  always_comb begin
    if (!head_load || !queued_valid) begin
      queue_pops = 2'd0;
    end else if (skip && queue_count != 3'd1) begin
      queue_pops = 2'd2;
    end else begin
      queue_pops = 2'd1;
    end
  end

  oec_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skip ? queue_data[queue_after] : queue_data[queue_read];
    head_last <= skip ? queue_last[queue_after] : queue_last[queue_read];
    head_first <= skip ? queue_first[queue_after] : queue_first[queue_read];
    head_keep <= skip ? queue_keep[queue_after] : queue_keep[queue_read];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      head_valid <= 1'b0;
      in_first <= 1'b1;
    end else begin
      if (accept) begin
        queue_write <= queue_write == 2'(DEPTH - 1) ? 2'd0 : queue_write + 2'd1;
        in_first <= in_last;
      end

      if (queue_pops == 2'd2) begin
        queue_read <= queue_after == 2'(DEPTH - 1) ? 2'd0 : queue_after + 2'd1;
      end else if (queue_pops == 2'd1) begin
        queue_read <= queue_after;
      end

      queue_count <= queue_count + 3'(accept) - 3'(queue_pops);

      if (head_load) begin
        head_valid <= skip ? queue_count >= 3'd2 : queued_valid;
      end
    end
  end

  // CURRENT BEAT AND TAIL
  // The tail keeps the last TAIL_BYTES of the previous beat, so the buffer holds source bytes
  // 32*c - TAIL up to 32*c + 63 around the current beat c.
  logic [255:0] current;
  logic         current_valid;
  logic         current_last;
  logic [5:0]   current_keep;
  logic [5:0]   current_beat;
  logic         buffer_clk;

  oec_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (shift || skip),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    current <= skip ? queue_data[queue_read] : head_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_last <= 1'b1;
      current_keep <= 6'd0;
      current_beat <= 6'd0;
    end else if (skip) begin
      current_valid <= 1'b1;
      current_last <= queue_last[queue_read];
      current_keep <= queue_keep[queue_read];
      current_beat <= 6'd0;
    end else if (shift) begin
      current_valid <= 1'b1;
      current_last <= head_last;
      current_keep <= head_keep;
      current_beat <= head_first ? 6'd0 : current_beat + 6'd1;
    end
  end

  logic [8*BUFFER-1:0] buffer;
  logic                next_same;
  logic [7:0]          known_end;

  // Skipping lands on the next message's first beat, whose tail is never read.
  if (TAIL > 0) begin : g_tail
    logic [8*TAIL-1:0] tail;

    always_ff @(posedge buffer_clk) begin
      tail <= current[255 -: 8*TAIL];
    end

    assign buffer = {head_data, current, tail};
  end else begin : g_no_tail
    assign buffer = {head_data, current};
  end

  // The head is the next beat of this message only while the current beat is not its last.
  assign next_same = head_valid && !head_first && current_valid && !current_last;

  always_comb begin
    if (current_last) begin
      known_end = 8'(TAIL) + 8'(current_keep);
    end else if (next_same && head_last) begin
      known_end = 8'(TAIL + 32) + 8'(head_keep);
    end else begin
      known_end = 8'd255;
    end
  end

  // SELECT DECODE OF THE NEXT ITEM
  logic [1:0]       select_mode;
  logic [31:0]      select_lane_valid;
  logic [31:0]      select_lane_price;
  logic [31:0]      select_lane_slot;
  logic [31:0][1:0] select_lane_cycle;
  logic [31:0][1:0] select_lane_op;
  logic [31:0][5:0] select_lane_index;
  logic [3:0]       select_price_valid;
  logic [3:0][1:0]  select_price_op;
  logic [3:0][1:0]  select_price_cycle;
  logic [3:0]       select_price_slot;
  logic [3:0][5:0]  select_price_index;
  logic [3:0][2:0]  select_price_exponent;
  logic [3:0][1:0]  select_price_size;
  logic [3:0][2:0]  select_price_target;
  logic             select_seq_valid;
  logic [1:0]       select_seq_op;
  logic [4:0]       select_seq_index;
  logic [1:0]       select_seq_size;
  logic             select_order_valid;
  logic [1:0]       select_order_op;
  logic [4:0]       select_order_index;
  logic [1:0]       select_order_size;
  logic             select_window_b;
  logic [1:0]       select_first_b;
  logic [1:0]       select_last_cycle;

  assign select_mode = item_group ? MODE_ENTRY : (item_unknown ? MODE_COPY : MODE_FIXED);

  oec_dec_select u_select (
    .mode           (select_mode),
    .op_active      (item_active),
    .op_price       (item_price),
    .op_seq         (item_seq),
    .op_order       (item_order),
    .op_size        (item_size),
    .op_exponent    (item_exponent),
    .op_index       (item_index),
    .op_delta       (item_delta),
    .op_target      (item_target),
    .op_reachable   (item_reachable),
    .op_window_b    (item_window_b),
    .lane_valid     (select_lane_valid),
    .lane_price     (select_lane_price),
    .lane_slot      (select_lane_slot),
    .lane_cycle     (select_lane_cycle),
    .lane_op        (select_lane_op),
    .lane_index     (select_lane_index),
    .price_valid    (select_price_valid),
    .price_op       (select_price_op),
    .price_cycle    (select_price_cycle),
    .price_slot     (select_price_slot),
    .price_index    (select_price_index),
    .price_exponent (select_price_exponent),
    .price_size     (select_price_size),
    .price_target   (select_price_target),
    .seq_valid      (select_seq_valid),
    .seq_op         (select_seq_op),
    .seq_index      (select_seq_index),
    .seq_size       (select_seq_size),
    .order_valid    (select_order_valid),
    .order_op       (select_order_op),
    .order_index    (select_order_index),
    .order_size     (select_order_size),
    .window_b       (select_window_b),
    .first_b        (select_first_b),
    .last_cycle     (select_last_cycle)
  );

  // WALK REGISTER: LANE SELECTS OF THE CURRENT ITEM
  logic             load_lanes;
  logic             lanes_clk;
  logic [31:0]      lane_valid;
  logic [31:0]      lane_price;
  logic [31:0]      lane_slot;
  logic [31:0][1:0] lane_cycle;
  logic [31:0][1:0] lane_op;
  logic [31:0][5:0] lane_index;
  logic [3:0]       price_valid;
  logic [3:0][1:0]  price_op;
  logic [3:0][1:0]  price_cycle;
  logic [3:0]       price_slot;
  logic [3:0][5:0]  price_index;
  logic [3:0][2:0]  price_exponent;
  logic [3:0][1:0]  price_size;
  logic [3:0][2:0]  price_target;
  logic             seq_valid;
  logic [1:0]       seq_op;
  logic [4:0]       seq_index;
  logic [1:0]       seq_size;
  logic             order_valid;
  logic [1:0]       order_op;
  logic [4:0]       order_index;
  logic [1:0]       order_size;
  logic [3:0]       op_active;
  logic [3:0]       op_outside;
  logic [3:0][6:0]  op_end;
  logic             window_b;
  logic [1:0]       first_b;
  logic [1:0]       last_cycle;

  oec_clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      (load_lanes),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    lane_valid <= select_lane_valid;
    lane_price <= select_lane_price;
    lane_slot <= select_lane_slot;
    lane_cycle <= select_lane_cycle;
    lane_op <= select_lane_op;
    lane_index <= select_lane_index;
    price_valid <= select_price_valid;
    price_op <= select_price_op;
    price_cycle <= select_price_cycle;
    price_slot <= select_price_slot;
    price_index <= select_price_index;
    price_exponent <= select_price_exponent;
    price_size <= select_price_size;
    price_target <= select_price_target;
    seq_valid <= select_seq_valid;
    seq_op <= select_seq_op;
    seq_index <= select_seq_index;
    seq_size <= select_seq_size;
    order_valid <= select_order_valid;
    order_op <= select_order_op;
    order_index <= select_order_index;
    order_size <= select_order_size;
    op_active <= select_mode == MODE_COPY ? 4'd0 : item_active;
    op_outside <= select_mode == MODE_FIXED ? item_outside : 4'd0;
    op_end <= item_source_end;
    window_b <= select_window_b;
    first_b <= select_first_b;
    last_cycle <= select_last_cycle;
  end

  // WALK STATE
  walk_state_t state;
  logic [1:0]  cycle;                         // cycle within the current item
  logic [5:0]  beat;
  logic [1:0]  beat_offset;                   // beat minus the current source beat, at most 2
  logic        word_beat_end;
  logic        beat_first;                    // no part of this beat has left yet
  logic [6:0]  message_beats;
  logic [5:0]  message_last_keep;
  logic        message_group;
  logic        message_unknown;
  logic [7:0]  message_session;
  logic        message_words_done;
  logic        message_first;                 // nothing of this message has left yet
  logic [15:0] entry_size;                    // block length as read
  logic [15:0] entry_count;                   // count as read
  logic        header_past;                   // the group header is past the message or unreachable
  logic        group_bad;
  logic [5:0]  remaining;

  // The window offset is kept in four copies, each driving a quarter of the window shifter.
  // Copies 1 and 3 hold it inverted and copies 2 and 3 have no reset, because synthesis would
  // merge identical registers. The offset is always written before it is used.
  logic [5:0] base0;
  logic [5:0] base1_inverted;
  logic [5:0] base2;
  logic [5:0] base3_inverted;

  walk_state_t state_next;
  logic [1:0]  cycle_next;
  logic [5:0]  beat_next;
  logic [1:0]  beat_offset_next;
  logic        word_beat_end_next;
  logic        beat_first_next;
  logic        message_words_done_next;
  logic        message_first_next;
  logic        new_message;
  logic [15:0] entry_size_next;
  logic [15:0] entry_count_next;
  logic        header_past_next;
  logic [5:0]  remaining_next;
  logic [5:0]  base_next;
  logic [7:0]  entry_end_next;
  logic [7:0]  next_end_kept;                 // entry end after an advance, without a shift
  logic [7:0]  next_end_shifted;
  logic        load_word;
  logic        load_entry;
  emit_kind_t  emit_kind;
  logic        marker_malformed;

  // ITEM CHECKS
  logic [3:0] op_zero;
  logic       reads_b;
  logic       word_waits;
  logic [7:0] entry_end;                      // base0 plus the block length, kept in a register
  logic       entry_beyond;
  logic       entry_past_end;
  logic       entry_waits;
  logic       final_beat;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      op_zero[i] = state == WORD
                   && (op_outside[i]
                       || (op_active[i] && 8'(op_end[i]) + {1'b0, beat_offset, 5'd0} > known_end));
    end
  end

  assign reads_b = window_b && cycle >= first_b;
  assign word_waits = reads_b && beat_offset == 2'd0 && !current_last && !next_same;
  assign group_bad = header_past || entry_size == 16'd0 || entry_size > 16'd32
                     || entry_count > 16'd63;
  assign entry_beyond = base0 >= 6'(TAIL + 32);
  assign entry_past_end = (current_last && entry_end > 8'(TAIL) + 8'(current_keep))
                          || (next_same && head_last && entry_end > 8'(TAIL + 32) + 8'(head_keep));
  assign entry_waits = entry_end > 8'(TAIL + 32) && !current_last && !next_same;
  assign final_beat = message_words_done && 7'(beat) + 7'd1 >= message_beats;

  // GROUP HEADER EXTRACTOR
  // A narrow shifter beside the crossbar reads the block length and count at the group offset.
  logic signed [13:0] header_start;
  logic signed [13:0] header_end;
  logic [6:0]         header_index;
  logic [31:0]        header_bytes;
  logic [15:0]        header_size;
  logic [15:0]        header_count;
  logic [6:0]         first_base;

  // The low five bits of the header's window byte need no arithmetic.
  logic [7:0] header_beats;

  assign header_beats = {1'b0, item_header[11:5]} - {2'b00, current_beat};
  assign header_start = {header_beats[7], header_beats, item_header[4:0]};
  assign header_end = header_start + 14'sd4;
  assign header_index = header_start[6:0];
  assign header_bytes = 32'({{(8*BUFFER){1'b0}}, buffer} >> {header_index, 3'd0});
  assign header_size = header_bytes[15:0];
  assign header_count = header_bytes[31:16];
  assign first_base = header_index + 7'd4;

  // ENTRY END AHEAD
  // The end of the next entry is formed from registers beside the step logic, because base0
  // plus the block length feeds every walk decision and is too slow to add in the same cycle.
  logic [7:0] first_end_kept;
  logic [7:0] first_end_shifted;

  assign first_end_kept = 8'(6'(first_base)) + 8'(header_size[5:0]);
  assign first_end_shifted = 8'(6'(first_base - 7'd32)) + 8'(header_size[5:0]);
  assign next_end_kept = 8'(entry_end[5:0]) + 8'(entry_size[5:0]);
  assign next_end_shifted = 8'(6'(entry_end[6:0] - 7'd32)) + 8'(entry_size[5:0]);

  // NEXT STEP
  always_comb begin
    logic finish_item;
    logic finish_message;
    logic try_group;
    logic try_message;
    logic try_skip;
    logic advance_entry;
    logic header_ready;
    logic header_bad;
    logic header_shift;
    logic [6:0] next_entry;
    logic [5:0] beat_after;

    state_next = state;
    cycle_next = cycle;
    beat_next = beat;
    beat_offset_next = beat_offset;
    word_beat_end_next = word_beat_end;
    beat_first_next = beat_first;
    message_words_done_next = message_words_done;
    message_first_next = message_first;
    new_message = 1'b0;
    entry_size_next = entry_size;
    entry_count_next = entry_count;
    header_past_next = header_past;
    remaining_next = remaining;
    base_next = base0;
    shift = 1'b0;
    item_pop = 1'b0;
    load_word = 1'b0;
    load_entry = 1'b0;
    emit = 1'b0;
    emit_kind = EMIT_NONE;
    marker_malformed = 1'b0;
    finish_item = 1'b0;
    finish_message = 1'b0;
    try_group = 1'b0;
    try_message = 1'b0;
    try_skip = 1'b0;
    skip = 1'b0;
    advance_entry = 1'b0;
    header_ready = 1'b0;
    header_bad = 1'b0;
    header_shift = 1'b0;
    next_entry = 7'd0;
    entry_end_next = entry_end;
    beat_after = 6'd0;

    // current item
    unique case (state)
      WORD: begin
        if (!word_waits) begin
          emit_kind = EMIT_WORD;
          if (scatter_free) begin
            emit = 1'b1;
            if (cycle != last_cycle) begin
              cycle_next = cycle + 2'd1;
              // Window B starts one beat further into the buffer.
              if (window_b && cycle + 2'd1 == first_b) begin
                base_next = base0 >= 6'd32 ? 6'd63 : base0 + 6'd32;
              end
            end else begin
              finish_item = 1'b1;
            end
          end
        end
      end

      BLANK: begin
        emit_kind = EMIT_BLANK;
        if (scatter_free) begin
          emit = 1'b1;
          finish_item = 1'b1;
        end
      end

      NEXT: begin
        finish_item = 1'b1;
      end

      HEADER: begin
        try_group = 1'b1;
      end

      ENTRY: begin
        if (cycle != 2'd0) begin
          emit_kind = EMIT_ENTRY;
        end else if (group_bad || remaining == 6'd0) begin
          emit_kind = EMIT_MARKER;
          marker_malformed = group_bad;
        end else if (entry_beyond) begin
          if (current_last) begin
            emit_kind = EMIT_MARKER;
            marker_malformed = 1'b1;
          end else if (next_same) begin
            shift = 1'b1;
            base_next = base0 - 6'd32;
            entry_end_next = entry_end - 8'd32;
          end
        end else if (entry_past_end) begin
          emit_kind = EMIT_MARKER;
          marker_malformed = 1'b1;
        end else if (!entry_waits) begin
          emit_kind = EMIT_ENTRY;
        end

        if (emit_kind == EMIT_MARKER && scatter_free) begin
          emit = 1'b1;
          finish_message = 1'b1;
        end

        if (emit_kind == EMIT_ENTRY && scatter_free) begin
          emit = 1'b1;
          if (cycle != last_cycle) begin
            cycle_next = cycle + 2'd1;
          end else begin
            advance_entry = 1'b1;
          end
        end
      end

      DRAIN: begin
        if (next_same && head_last) begin
          try_skip = 1'b1;
        end else if (next_same) begin
          shift = 1'b1;
        end
      end

      default: begin
        try_message = 1'b1;
      end
    endcase

    if (emit) begin
      beat_first_next = 1'b0;
      message_first_next = 1'b0;
    end

    // next entry of the group
    if (advance_entry) begin
      if (remaining == 6'd1) begin
        finish_message = 1'b1;
      end else begin
        remaining_next = remaining - 6'd1;
        next_entry = entry_end[6:0];
        cycle_next = 2'd0;
        beat_first_next = 1'b1;

        if (next_entry >= 7'(TAIL + 32) && next_same) begin
          shift = 1'b1;
          base_next = 6'(next_entry - 7'd32);
          entry_end_next = next_end_shifted;
        end else begin
          base_next = 6'(next_entry);
          entry_end_next = next_end_kept;
        end
      end
    end

    // next item of the fixed part
    if (finish_item) begin
      if (!word_beat_end) begin
        if (item_valid) begin
          load_word = 1'b1;
        end else begin
          state_next = NEXT;
        end
      end else if (!message_words_done) begin
        if (!item_valid) begin
          state_next = NEXT;
        end else if (item_beat == beat + 6'd1) begin
          if (item_beat > current_beat && !current_last) begin
            if (next_same) begin
              shift = 1'b1;
              if (item_beat == current_beat + 6'd1) begin
                load_word = 1'b1;
              end else begin
                state_next = NEXT;
              end
            end else begin
              state_next = NEXT;
            end
          end else begin
            load_word = 1'b1;
          end
        end else begin
          state_next = BLANK;
          beat_next = beat + 6'd1;
          word_beat_end_next = 1'b1;
          beat_first_next = 1'b1;
        end
      end else if (7'(beat) + 7'd1 < message_beats) begin
        state_next = BLANK;
        beat_next = beat + 6'd1;
        word_beat_end_next = 1'b1;
        beat_first_next = 1'b1;
      end else if (message_group) begin
        try_group = 1'b1;
      end else begin
        finish_message = 1'b1;
      end
    end

    // group header and first entry
    if (try_group) begin
      state_next = HEADER;

      if (item_valid && item_group) begin
        if (header_start < 0) begin
          header_ready = 1'b1;
          header_bad = 1'b1;
        end else if (header_end <= 14'(TAIL + 32)) begin
          header_ready = 1'b1;
          header_bad = current_last && header_end > 14'(8'(TAIL) + 8'(current_keep));
        end else if (current_last) begin
          header_ready = 1'b1;
          header_bad = 1'b1;
        end else if (next_same) begin
          if (header_end <= 14'(TAIL + 64)) begin
            header_ready = 1'b1;
            header_bad = head_last && header_end > 14'(8'(TAIL + 32) + 8'(head_keep));
          end else begin
            header_shift = 1'b1;
          end
        end
      end

      if (header_ready) begin
        load_entry = 1'b1;
        state_next = ENTRY;
        cycle_next = 2'd0;
        beat_first_next = 1'b1;
        entry_size_next = header_size;
        entry_count_next = header_count;
        header_past_next = header_bad;
        remaining_next = header_count[5:0];

        if (first_base >= 7'(TAIL + 32) && next_same && !header_bad) begin
          shift = 1'b1;
          base_next = 6'(first_base - 7'd32);
          entry_end_next = first_end_shifted;
        end else begin
          base_next = 6'(first_base);
          entry_end_next = first_end_kept;
        end
      end else if (header_shift) begin
        shift = 1'b1;
      end
    end

    // end of message
    if (finish_message) begin
      if (current_valid && !current_last && next_same && head_last) begin
        try_skip = 1'b1;
      end else if (current_valid && !current_last) begin
        state_next = DRAIN;
      end else begin
        try_message = 1'b1;
      end
    end

    if (try_message) begin
      state_next = IDLE;
      if (item_valid && head_valid && head_first) begin
        shift = 1'b1;
        load_word = 1'b1;
        new_message = 1'b1;
        message_first_next = 1'b1;
      end
    end

    // The head holds the message's last beat: pass over it to the next message when it is here.
    if (try_skip) begin
      if (item_valid && queued_valid && queued_first) begin
        skip = 1'b1;
        load_word = 1'b1;
        new_message = 1'b1;
        message_first_next = 1'b1;
      end else begin
        shift = 1'b1;
        state_next = IDLE;
      end
    end

    // load a program word
    if (load_word) begin
      item_pop = 1'b1;
      state_next = WORD;
      cycle_next = 2'd0;
      beat_next = item_beat;
      word_beat_end_next = item_beat_end;
      message_words_done_next = item_words_end;

      if (item_beat != beat || word_beat_end || new_message) begin
        beat_first_next = 1'b1;
      end

      if (new_message) begin
        beat_after = item_beat;
      end else if (shift) begin
        beat_after = item_beat - current_beat - 6'd1;
      end else begin
        beat_after = item_beat - current_beat;
      end

      beat_offset_next = beat_after > 6'd2 ? 2'd2 : beat_after[1:0];
      base_next = beat_after == 6'd0 ? 6'd0 : (beat_after == 6'd1 ? 6'd32 : 6'd63);
    end

    if (load_entry) begin
      item_pop = 1'b1;
      beat_offset_next = 2'd0;
    end
  end

  assign load_lanes = load_word || load_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      cycle <= 2'd0;
      beat <= 6'd0;
      beat_offset <= 2'd0;
      word_beat_end <= 1'b1;
      beat_first <= 1'b1;
      message_words_done <= 1'b0;
      message_first <= 1'b0;
      message_beats <= 7'd1;
      message_last_keep <= 6'd32;
      message_group <= 1'b0;
      message_unknown <= 1'b0;
      message_session <= 8'd0;
      entry_size <= 16'd0;
      entry_count <= 16'd0;
      header_past <= 1'b0;
      remaining <= 6'd0;
      base0 <= 6'd0;
      base1_inverted <= 6'h3F;
      entry_end <= 8'd0;
    end else begin
      state <= state_next;
      cycle <= cycle_next;
      beat <= beat_next;
      beat_offset <= beat_offset_next;
      word_beat_end <= word_beat_end_next;
      beat_first <= beat_first_next;
      message_words_done <= message_words_done_next;
      message_first <= message_first_next;
      entry_size <= entry_size_next;
      entry_count <= entry_count_next;
      header_past <= header_past_next;
      remaining <= remaining_next;
      base0 <= base_next;
      base1_inverted <= ~base_next;
      entry_end <= entry_end_next;

      if (new_message) begin
        message_beats <= item_beats;
        message_last_keep <= item_last_keep;
        message_group <= item_has_group;
        message_unknown <= item_unknown;
        message_session <= item_session;
      end
    end
  end

  always_ff @(posedge clk) begin
    base2 <= base_next;
    base3_inverted <= ~base_next;
  end

  // CROSSBAR
  logic [31:0]     lane_on;
  logic [31:0]     lane_enable;
  logic [1:0]      slot_valid;
  logic [1:0]      slot_enable;
  logic [1:0][5:0] slot_index;
  logic            word_or_entry;

  assign word_or_entry = emit_kind == EMIT_WORD || emit_kind == EMIT_ENTRY;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      lane_on[p] = word_or_entry && lane_valid[p] && lane_cycle[p] == cycle;
      lane_enable[p] = lane_on[p] && !lane_price[p] && !op_zero[lane_op[p]];
      emit_code[p] = lane_on[p] && lane_price[p] ? (lane_slot[p] ? 2'd2 : 2'd1) : 2'd0;
    end

    for (int s = 0; s < 2; s++) begin
      slot_valid[s] = 1'b0;
      slot_enable[s] = 1'b0;
      slot_index[s] = 6'd0;
      emit_exponent[s] = 3'd0;
      emit_size[s] = 2'd0;
      emit_target[s] = 3'd0;

      for (int k = 0; k < 4; k++) begin
        if (price_valid[k] && price_cycle[k] == cycle && price_slot[k] == 1'(s)) begin
          slot_valid[s] = word_or_entry;
          slot_enable[s] = word_or_entry && !op_zero[price_op[k]];
          slot_index[s] = price_index[k];
          emit_exponent[s] = price_exponent[k];
          emit_size[s] = price_size[k];
          emit_target[s] = price_target[k];
        end
      end
    end
  end

  oec_dec_crossbar u_crossbar (
    .buffer       (buffer),
    .base         ({~base3_inverted, base2, ~base1_inverted, base0}),
    .price_index  (slot_index),
    .price_enable (slot_enable),
    .window_bytes (emit_window),
    .price_bytes  (emit_price_bytes)
  );

  // The lane select itself runs after the scatter register.
  assign emit_lane_index = lane_index;
  assign emit_lane_enable = lane_enable;
  assign emit_price_offset[0] = slot_index[0][3:0];
  assign emit_price_offset[1] = slot_index[1][3:0];

  // SEQUENCE AND ORDER FIELDS
  // Both lie in the first wire beat, which is the current beat while beat 0 is walked.
  logic [63:0] seq_field;
  logic [63:0] order_field;

  assign seq_field = 64'({256'd0, current} >> {seq_index, 3'd0});
  assign order_field = 64'({256'd0, current} >> {order_index, 3'd0});

  always_comb begin
    emit_seq_value = seq_field[31:0];
    emit_seq_high = 1'b0;
    unique case (seq_size)
      2'd0: emit_seq_value[31:8] = 24'd0;
      2'd1: emit_seq_value[31:16] = 16'd0;
      2'd2: emit_seq_high = 1'b0;
      default: emit_seq_high = |seq_field[63:32];
    endcase

    emit_order_id = order_field[9:0];
    emit_order_high = 1'b0;
    unique case (order_size)
      2'd0: emit_order_id[9:8] = 2'd0;
      2'd1: emit_order_high = |order_field[15:10];
      2'd2: emit_order_high = |order_field[31:10];
      default: emit_order_high = |order_field[63:10];
    endcase

    if (op_zero[seq_op]) begin
      emit_seq_value = 32'd0;
      emit_seq_high = 1'b0;
    end

    if (op_zero[order_op]) begin
      emit_order_id = 10'd0;
      emit_order_high = 1'b0;
    end
  end

  // PARTIAL BEAT
  always_comb begin
    emit_end = emit_kind == EMIT_MARKER;
    emit_mask = lane_on;
    emit_price_valid = slot_valid;
    emit_seq_valid = emit_kind == EMIT_WORD && cycle == 2'd0 && seq_valid;
    emit_order_valid = emit_kind == EMIT_WORD && cycle == 2'd0 && order_valid;
    emit_first = message_first;
    emit_session = message_session;
    emit_unknown = emit_kind == EMIT_WORD && message_unknown;
    emit_beat0 = (emit_kind == EMIT_WORD || emit_kind == EMIT_BLANK) && beat == 6'd0;
    emit_keep = 6'd32;
    emit_beat_done = 1'b0;
    emit_last = 1'b0;
    emit_sure = 1'b1;
    emit_malformed = 1'b0;

    unique case (emit_kind)
      EMIT_WORD: begin
        emit_beat_done = word_beat_end && cycle == last_cycle;
        emit_malformed = cycle == 2'd0 && |op_zero;

        if (message_unknown) begin
          emit_last = 1'b1;
          emit_keep = current_last ? current_keep : 6'd32;
        end else begin
          emit_last = emit_beat_done && final_beat && !message_group;
          emit_sure = !(emit_beat_done && final_beat && message_group);
          if (7'(beat) + 7'd1 == message_beats) begin
            emit_keep = message_last_keep;
          end
        end
      end

      EMIT_BLANK: begin
        emit_beat_done = 1'b1;
        emit_last = final_beat && !message_group;
        emit_sure = !(final_beat && message_group);
        if (7'(beat) + 7'd1 == message_beats) begin
          emit_keep = message_last_keep;
        end
      end

      EMIT_ENTRY: begin
        emit_beat_done = cycle == last_cycle;
        emit_last = emit_beat_done && remaining == 6'd1;
        emit_sure = !emit_beat_done || remaining == 6'd1;
      end

      EMIT_MARKER: begin
        emit_last = 1'b1;
        emit_malformed = marker_malformed;
      end

      default: begin
        emit_sure = 1'b1;
      end
    endcase
  end

  assign stall = emit && !beat_first && emit_kind != EMIT_MARKER;

endmodule
