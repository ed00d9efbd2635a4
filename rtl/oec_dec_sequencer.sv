// Decode template sequencer, reading headers and field programs for the walk.
module oec_dec_sequencer
  import oec_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // FIRST BEATS
  input  logic              in_valid,
  input  logic              accept,           // a wire beat is taken at this edge
  input  logic              in_first,
  input  logic [15:0]       in_template,      // template ID of the offered beat
  input  logic [7:0]        in_user,

  // RAM PORTS
  output logic              header_enable,
  output logic [6:0]        header_address,
  input  logic [25:0]       header_data,      // used bits of header words 0 and 1
  output logic              program0_enable,
  output logic [7:0]        program0_address,
  input  logic [127:0]      program0_data,
  output logic              program1_enable,
  output logic [7:0]        program1_address,
  input  logic [127:0]      program1_data,
  output logic              sequence_enable,
  output logic [7:0]        sequence_session,

  // REGISTER ACCESS STEALS
  input  logic              block_header,
  input  logic              block_program0,
  input  logic              block_program1,
  input  logic              block_sequence,

  // STAMPER
  input  logic              expect_space,

  // ITEMS FOR THE WALK
  output logic              item_valid,
  input  logic              item_pop,
  output logic [3:0]        item_active,      // field operations placed against their windows
  output logic [3:0]        item_price,
  output logic [3:0]        item_seq,
  output logic [3:0]        item_order,
  output logic [3:0][1:0]   item_size,
  output logic [3:0][2:0]   item_exponent,
  output logic [3:0][5:0]   item_index,
  output logic [3:0][5:0]   item_delta,
  output logic [3:0][5:0]   item_target,
  output logic [3:0]        item_reachable,
  output logic [3:0]        item_window_b,
  output logic [3:0]        item_outside,
  output logic [3:0][6:0]   item_source_end,
  output logic              item_group,
  output logic              item_unknown,
  output logic [5:0]        item_beat,
  output logic              item_beat_end,
  output logic              item_words_end,
  output logic [6:0]        item_beats,
  output logic [5:0]        item_last_keep,
  output logic              item_has_group,
  output logic [7:0]        item_session,
  output logic [11:0]       item_header,      // group header offset plus TAIL_BYTES

  output logic              stall
);

  localparam int QUEUE = 4;
  localparam int ITEMS = 4;

  typedef enum logic [1:0] {
    DESCRIPTOR_NONE,
    DESCRIPTOR_WANTED,
    DESCRIPTOR_READ,                          // on the header RAM output this cycle
    DESCRIPTOR_KNOWN
  } descriptor_state_t;

  typedef struct packed {
    logic       group;
    logic       unknown;
    logic [5:0] beat;
    logic       beat_end;
    logic       words_end;
    logic [6:0] beats;
    logic [5:0] last_keep;
    logic       has_group;
    logic [7:0] session;
    logic [11:0] header;
  } item_info_t;

  typedef struct packed {
    logic       active;
    logic       price;
    logic       seq;
    logic       order;
    logic [1:0] size;
    logic [2:0] exponent;
    logic [5:0] index;
    logic [5:0] delta;
    logic [5:0] target;
    logic       reachable;
    logic       window_b;
    logic       outside;
    logic [6:0] source_end;
  } field_t;

  // MESSAGES WAITING FOR THEIR FIRST READS
  logic [5:0]       queue_template [QUEUE];
  logic [QUEUE-1:0] queue_id_high;            // template ID of 64 or more
  logic [7:0]       queue_session [QUEUE];
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [2:0]       queue_count;

  logic       arrival;
  logic       offered;                        // a first beat waits at the skid buffer, unread
  logic       offered_read;                   // its reads were issued before it was taken
  logic       candidate_valid;
  logic [5:0] candidate_template;
  logic       candidate_id_high;
  logic [7:0] candidate_session;
  logic       bypass;

  // The skid buffer keeps an offered beat until it is taken, so a first beat's reads may start
  // while it still waits there.
  assign arrival = accept && in_first && !offered_read;
  assign offered = in_valid && in_first && !offered_read;
  assign bypass = queue_count == 3'd0;
  assign candidate_valid = queue_count != 3'd0 || offered;

  always_comb begin
    if (bypass) begin
      candidate_template = in_template[5:0];
      candidate_id_high = |in_template[15:6];
      candidate_session = in_user;
    end else begin
      candidate_template = queue_template[queue_read];
      candidate_id_high = queue_id_high[queue_read];
      candidate_session = queue_session[queue_read];
    end
  end

  // HEADER PREFETCH
  // Header word 0 is read one stage ahead of the program reads and registered before it steers
  // them, because the header RAM output is too late to choose the next read in its own cycle.
  logic        pending_valid;                 // header read, program reads not yet issued
  logic        pending_landing;               // its header word 0 is on the RAM output
  logic [5:0]  pending_template;
  logic        pending_id_high;
  logic [7:0]  pending_session;
  logic [25:0] pending_header;
  logic [25:0] landed_header;

  assign landed_header = pending_landing ? header_data : pending_header;

  logic [11:0] header_length;
  logic [3:0]  header_words;
  logic [7:0]  header_chain;
  logic        header_group;
  logic [10:0] descriptor_offset;
  logic [2:0]  descriptor_entry_word;
  logic [3:0]  fresh_words;
  logic [6:0]  fresh_beats;
  logic [5:0]  fresh_last_keep;
  logic        fresh_unknown;
  logic        fresh_group;

  assign header_length = landed_header[12:1];
  assign header_words = landed_header[16:13];
  assign header_chain = landed_header[24:17];
  assign header_group = landed_header[25];
  assign descriptor_offset = header_data[10:0];
  assign descriptor_entry_word = header_data[13:11];

  always_comb begin
    if (header_words == 4'd0) begin
      fresh_words = 4'd1;
    end else if (header_words > 4'd8) begin
      fresh_words = 4'd8;
    end else begin
      fresh_words = header_words;
    end

    fresh_beats = 7'((13'(header_length) + 13'd31) >> 5);
    if (fresh_beats == 7'd0) begin
      fresh_beats = 7'd1;
    end

    fresh_last_keep = header_length[4:0] == 5'd0 ? 6'd32 : 6'(header_length[4:0]);
    fresh_unknown = pending_id_high || !landed_header[0];
    fresh_group = header_group && !fresh_unknown;
  end

  // CURRENT MESSAGE
  logic              context_active;          // reads of this message remain
  logic [5:0]        context_template;
  logic [7:0]        context_session;
  logic [3:0]        context_words;
  logic [11:0]       context_length;
  logic [7:0]        context_chain;
  logic              context_group;
  logic              context_unknown;
  logic [6:0]        context_beats;
  logic [5:0]        context_last_keep;
  logic [3:0]        context_next_word;
  logic [5:0]        context_next_beat;
  descriptor_state_t context_descriptor;
  logic [2:0]        context_entry_word;
  logic [10:0]       context_offset;
  logic              context_entry_done;

  logic [3:0]  words;
  logic [11:0] length;
  logic [7:0]  chain;
  logic        group;
  logic        unknown;
  logic [5:0]  next_beat;
  logic        descriptor_wanted;
  logic        descriptor_ready;
  logic        descriptor_landing;
  logic [2:0]  entry_word;
  logic        entry_ram0;                    // the entry read may use program RAM 0
  logic        entry_ram1;

  assign words = context_words;
  assign length = context_length;
  assign chain = context_chain;
  assign group = context_group;
  assign unknown = context_unknown;
  assign next_beat = context_next_beat;
  assign descriptor_wanted = context_descriptor == DESCRIPTOR_WANTED;

  // While the descriptor is still on the header RAM output, the entry word is read from both
  // program RAMs, so the RAM output steers only the read addresses and not the port choice.
  assign descriptor_landing = context_descriptor == DESCRIPTOR_READ;
  assign descriptor_ready = descriptor_landing || context_descriptor == DESCRIPTOR_KNOWN;
  assign entry_word = descriptor_landing ? descriptor_entry_word : context_entry_word;
  assign entry_ram0 = descriptor_landing || !context_entry_word[0];
  assign entry_ram1 = descriptor_landing || context_entry_word[0];

  // ITEM QUEUE CREDITS
  logic [2:0] item_count;
  logic [2:0] item_reserved;                  // items held plus reads in flight

  // READ CHOICE
  logic word_wanted;
  logic word_ram;
  logic word_read;
  logic descriptor_read;
  logic entry_wanted;
  logic entry_read;
  logic done_after;
  logic first_read;
  logic header_wanted;
  logic header_read;
  logic [3:0] word_after;
  logic [2:0] reads;
  logic       words_left;                     // a word of the fixed part remains to be read
  logic [6:0] following_beat;                 // beat of the word after the next one
  logic       word_last;                      // the next word is the last one run

  // Words that map past the fixed part are not read. A beat is inside the fixed part when its
  // first byte is, which needs no beat count.
  assign word_ram = context_next_word[0];
  assign words_left = context_next_word < words
                      && (12'({next_beat, 5'd0}) < length || next_beat == 6'd0);
  assign following_beat = 7'(next_beat) + 7'(!chain[context_next_word[2:0]]);
  assign word_last = context_next_word + 4'd1 >= words
                     || ({following_beat, 5'd0} >= length && following_beat != 7'd0);

  always_comb begin
    word_wanted = context_active && !unknown && words_left;
    word_read = word_wanted
                && !(word_ram ? block_program1 : block_program0)
                && item_reserved < 3'(ITEMS);

    descriptor_read = context_active && !unknown && descriptor_wanted && !block_header;

    entry_wanted = context_active && group && !unknown && !context_entry_done && descriptor_ready
                   && !words_left;
    entry_read = entry_wanted
                 && !(entry_ram0 && block_program0) && !(entry_ram1 && block_program1)
                 && item_reserved < 3'(ITEMS);

    word_after = context_next_word + 4'(word_read);
    done_after = !context_active || unknown
                 || ((word_read ? word_last : !words_left)
                     && (!group || context_entry_done || entry_read));

    // The next message's first reads share the edge with the last reads of this one when the
    // ports allow: program word 0 from RAM 0 and its sequence number.
    first_read = pending_valid && done_after
                 && !block_program0 && !block_sequence && expect_space
                 && !(word_read && !word_ram) && !(entry_read && entry_ram0)
                 && item_reserved + 3'(word_read || entry_read) < 3'(ITEMS);

    header_wanted = candidate_valid && (!pending_valid || first_read);
    header_read = header_wanted && !descriptor_read && !block_header;

    reads = 3'(word_read) + 3'(entry_read) + 3'(first_read);
  end

  // The descriptor read delays the next message's header read by one cycle.
  assign stall = (header_wanted && (descriptor_read || block_header))
                 || (pending_valid && done_after && (block_program0 || block_sequence))
                 || (word_wanted && (word_ram ? block_program1 : block_program0))
                 || (descriptor_wanted && context_active && !unknown && block_header)
                 || (entry_wanted && entry_ram0 && block_program0)
                 || (entry_wanted && entry_ram1 && block_program1);

  // RAM ADDRESSES
  always_comb begin
    header_enable = header_read || descriptor_read;
    header_address = descriptor_read ? {context_template, 1'b1} : {candidate_template, 1'b0};

    program0_enable = first_read || (word_read && !word_ram) || (entry_read && entry_ram0);
    if (first_read) begin
      program0_address = {pending_template, 2'd0};
    end else if (word_read && !word_ram) begin
      program0_address = {context_template, context_next_word[2:1]};
    end else begin
      program0_address = {context_template, entry_word[2:1]};
    end

    program1_enable = (word_read && word_ram) || (entry_read && entry_ram1);
    if (word_read && word_ram) begin
      program1_address = {context_template, context_next_word[2:1]};
    end else begin
      program1_address = {context_template, entry_word[2:1]};
    end

    sequence_enable = first_read;
    sequence_session = pending_session;
  end

  // READS IN FLIGHT
  logic       flight_first;                   // program word 0 of a new message
  logic       flight_other;                   // a later word or the entry word
  logic       flight_other_ram;
  item_info_t flight_info;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_first <= 1'b0;
      flight_other <= 1'b0;
    end else begin
      flight_first <= first_read;
      flight_other <= word_read || entry_read;
    end
  end

  item_info_t issue_info;

  always_comb begin
    issue_info.group = entry_read;
    issue_info.unknown = 1'b0;
    issue_info.beat = next_beat;
    issue_info.beat_end = word_last || !chain[context_next_word[2:0]];
    issue_info.words_end = word_last;
    issue_info.beats = 7'd1;
    issue_info.last_keep = 6'd32;
    issue_info.has_group = group;
    issue_info.session = context_session;
    if (context_descriptor == DESCRIPTOR_READ) begin
      issue_info.header = 12'(descriptor_offset) + 12'(TAIL_BYTES);
    end else begin
      issue_info.header = 12'(context_offset) + 12'(TAIL_BYTES);
    end
  end

  always_ff @(posedge clk) begin
    flight_other_ram <= word_read ? word_ram : entry_word[0];
    flight_info <= issue_info;
  end

  item_info_t first_info;

  always_comb begin
    first_info.group = 1'b0;
    first_info.unknown = context_unknown;
    first_info.beat = 6'd0;
    first_info.words_end = context_unknown || context_words == 4'd1
                           || (!context_chain[0] && context_beats == 7'd1);
    first_info.beat_end = first_info.words_end || !context_chain[0];
    first_info.beats = context_unknown ? 7'd1 : context_beats;
    first_info.last_keep = context_last_keep;
    first_info.has_group = context_group;
    first_info.session = context_session;
    first_info.header = 12'd0;
  end

  // CONTEXT UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      context_active <= 1'b0;
      context_descriptor <= DESCRIPTOR_NONE;
      context_entry_done <= 1'b0;
      context_next_word <= 4'd0;
    end else if (first_read) begin
      context_active <= 1'b1;
      context_descriptor <= fresh_group ? DESCRIPTOR_WANTED : DESCRIPTOR_NONE;
      context_entry_done <= 1'b0;
      context_next_word <= 4'd1;
    end else begin
      context_active <= !done_after;
      context_next_word <= word_after;
      context_entry_done <= context_entry_done || entry_read;

      if (descriptor_read) begin
        context_descriptor <= DESCRIPTOR_READ;
      end else if (context_descriptor == DESCRIPTOR_READ) begin
        context_descriptor <= DESCRIPTOR_KNOWN;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_read) begin
      context_template <= pending_template;
      context_session <= pending_session;
      context_words <= fresh_words;
      context_length <= header_length;
      context_chain <= header_chain;
      context_group <= fresh_group;
      context_unknown <= fresh_unknown;
      context_beats <= fresh_beats;
      context_last_keep <= fresh_last_keep;
    end

    if (first_read) begin
      context_next_beat <= header_chain[0] ? 6'd0 : 6'd1;
    end else if (word_read) begin
      context_next_beat <= next_beat + 6'(!chain[context_next_word[2:0]]);
    end

    if (context_descriptor == DESCRIPTOR_READ) begin
      context_entry_word <= descriptor_entry_word;
      context_offset <= descriptor_offset;
    end
  end

  // PENDING MESSAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending_landing <= 1'b0;
    end else begin
      pending_valid <= header_read || (pending_valid && !first_read);
      pending_landing <= header_read;
    end
  end

  always_ff @(posedge clk) begin
    if (header_read) begin
      pending_template <= candidate_template;
      pending_id_high <= candidate_id_high;
      pending_session <= candidate_session;
    end

    if (pending_landing) begin
      pending_header <= header_data[25:0];
    end
  end

  // MESSAGE QUEUE
  logic queue_push;
  logic queue_pop;

  assign queue_push = arrival && !(bypass && header_read);
  assign queue_pop = header_read && !bypass;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_template[queue_write] <= in_template[5:0];
      queue_id_high[queue_write] <= |in_template[15:6];
      queue_session[queue_write] <= in_user;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offered_read <= 1'b0;
    end else if (accept && in_first) begin
      offered_read <= 1'b0;
    end else if (bypass && header_read) begin
      offered_read <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end

      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end

      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // FIELD PLACEMENT
  // Each word is placed against the windows of its beat as it lands, so the walk's lane select
  // starts from registers. Entry words have a placement of their own for the bypass below.
  logic [127:0] other_data;
  field_t [3:0] other_fields;
  field_t [3:0] entry_fields;
  field_t [3:0] first_fields;

  assign other_data = flight_other_ram ? program1_data : program0_data;

  for (genvar k = 0; k < 4; k++) begin : g_field
    field_t other_fixed;

    oec_dec_field u_other (
      .operation  (other_data[32*k +: 32]),
      .entry      (1'b0),
      .beat       (flight_info.beat),
      .active     (other_fixed.active),
      .price      (other_fixed.price),
      .seq        (other_fixed.seq),
      .order      (other_fixed.order),
      .size       (other_fixed.size),
      .exponent   (other_fixed.exponent),
      .index      (other_fixed.index),
      .delta      (other_fixed.delta),
      .target     (other_fixed.target),
      .reachable  (other_fixed.reachable),
      .window_b   (other_fixed.window_b),
      .outside    (other_fixed.outside),
      .source_end (other_fixed.source_end)
    );

    oec_dec_field u_entry (
      .operation  (other_data[32*k +: 32]),
      .entry      (1'b1),
      .beat       (6'd0),
      .active     (entry_fields[k].active),
      .price      (entry_fields[k].price),
      .seq        (entry_fields[k].seq),
      .order      (entry_fields[k].order),
      .size       (entry_fields[k].size),
      .exponent   (entry_fields[k].exponent),
      .index      (entry_fields[k].index),
      .delta      (entry_fields[k].delta),
      .target     (entry_fields[k].target),
      .reachable  (entry_fields[k].reachable),
      .window_b   (entry_fields[k].window_b),
      .outside    (entry_fields[k].outside),
      .source_end (entry_fields[k].source_end)
    );

    oec_dec_field u_first (
      .operation  (program0_data[32*k +: 32]),
      .entry      (1'b0),
      .beat       (6'd0),
      .active     (first_fields[k].active),
      .price      (first_fields[k].price),
      .seq        (first_fields[k].seq),
      .order      (first_fields[k].order),
      .size       (first_fields[k].size),
      .exponent   (first_fields[k].exponent),
      .index      (first_fields[k].index),
      .delta      (first_fields[k].delta),
      .target     (first_fields[k].target),
      .reachable  (first_fields[k].reachable),
      .window_b   (first_fields[k].window_b),
      .outside    (first_fields[k].outside),
      .source_end (first_fields[k].source_end)
    );

    assign other_fields[k] = flight_info.group ? entry_fields[k] : other_fixed;
  end

  // ITEM QUEUE
  logic [1:0]   store_write;
  logic [1:0]   store_read;
  logic [1:0]   writes;

  assign writes = 2'(flight_other) + 2'(flight_first);

  // Items of the current message land ahead of the next message's word 0 read at the same edge.
  item_info_t   info_landing [ITEMS];         // each slot's content after this edge
  field_t [3:0] fields_landing [ITEMS];

  for (genvar i = 0; i < ITEMS; i++) begin : g_item
    logic         take_other;
    logic         take_first;
    logic         item_clk;
    field_t [3:0] fields;
    item_info_t   info;

    assign take_other = flight_other && store_write == 2'(i);
    assign take_first = flight_first && store_write + 2'(flight_other) == 2'(i);

    oec_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_other || take_first),
      .test_enable (scan_en),
      .gated_clk   (item_clk)
    );

    always_ff @(posedge item_clk) begin
      fields <= take_other ? other_fields : first_fields;
      info <= take_other ? flight_info : first_info;
    end

    assign info_landing[i] = take_other ? flight_info : (take_first ? first_info : info);
    assign fields_landing[i] = take_other ? other_fields : (take_first ? first_fields : fields);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_write <= 2'd0;
      store_read <= 2'd0;
      item_count <= 3'd0;
      item_reserved <= 3'd0;
    end else begin
      store_write <= store_write + writes;
      if (item_pop) begin
        store_read <= store_read + 2'd1;
      end
      item_count <= item_count + 3'(writes) - 3'(item_pop);
      item_reserved <= item_reserved + reads - 3'(item_pop);
    end
  end

  // The head item sits in a register of its own, loaded with the slot that will be the head
  // after this edge, so the walk's decisions and lane selects start from flops. Both outcomes
  // of the walk's pop are prepared, and the pop only picks one.
  item_info_t   head_info;
  logic         head_valid;
  field_t [3:0] head_fields;
  item_info_t   kept_info;
  item_info_t   popped_info;
  field_t [3:0] kept_fields;
  field_t [3:0] popped_fields;
  logic [2:0]   count_landed;                 // items held after this edge's writes

  assign count_landed = item_count + 3'(writes);
  assign kept_info = info_landing[store_read];
  assign popped_info = info_landing[store_read + 2'd1];
  assign kept_fields = fields_landing[store_read];
  assign popped_fields = fields_landing[store_read + 2'd1];

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (item_pop) begin
      head_valid <= count_landed > 3'd1;
    end else begin
      head_valid <= count_landed != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    head_info <= item_pop ? popped_info : kept_info;
    head_fields <= item_pop ? popped_fields : kept_fields;
  end

  assign item_valid = head_valid;
  assign item_group = head_info.group;
  assign item_unknown = head_info.unknown;
  assign item_beat = head_info.beat;
  assign item_beat_end = head_info.beat_end;
  assign item_words_end = head_info.words_end;
  assign item_beats = head_info.beats;
  assign item_last_keep = head_info.last_keep;
  assign item_has_group = head_info.has_group;
  assign item_session = head_info.session;
  assign item_header = head_info.header;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      item_active[k] = head_fields[k].active;
      item_price[k] = head_fields[k].price;
      item_seq[k] = head_fields[k].seq;
      item_order[k] = head_fields[k].order;
      item_size[k] = head_fields[k].size;
      item_exponent[k] = head_fields[k].exponent;
      item_index[k] = head_fields[k].index;
      item_delta[k] = head_fields[k].delta;
      item_target[k] = head_fields[k].target;
      item_reachable[k] = head_fields[k].reachable;
      item_window_b[k] = head_fields[k].window_b;
      item_outside[k] = head_fields[k].outside;
      item_source_end[k] = head_fields[k].source_end;
    end
  end

endmodule
