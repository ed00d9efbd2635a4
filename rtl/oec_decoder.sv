// Decoder engine, turning exchange responses into host messages.
module oec_decoder
  import oec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // FROM THE WIRE_IN SKID BUFFER
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_keep,
  input  logic         in_last,
  input  logic [7:0]   in_user,

  // HOST_OUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic         out_last,
  output logic [15:0]  out_user,

  // ORDER TABLE
  output logic         lookup_valid,
  output logic [9:0]   lookup_index,
  input  logic         lookup_ready,
  input  logic [127:0] lookup_entry,

  // REGISTER ACCESS
  input  logic         ram_request,
  input  logic [1:0]   ram_select,
  input  logic         ram_write,
  input  logic [7:0]   ram_address,
  input  logic [127:0] ram_write_data,
  output logic         ram_done,
  output logic [127:0] ram_read_data,

  output logic         stall_cycle
);

  // RAMS
  logic         program0_enable;
  logic         program0_write;
  logic [7:0]   program0_address;
  logic [127:0] program0_data;
  logic         program1_enable;
  logic         program1_write;
  logic [7:0]   program1_address;
  logic [127:0] program1_data;
  logic         header_enable;
  logic         header_write;
  logic [6:0]   header_address;
  logic [63:0]  header_data;
  logic         sequence_read_enable;
  logic [6:0]   sequence_read_address;
  logic [63:0]  sequence_data;
  logic         sequence_write_enable;
  logic [6:0]   sequence_write_address;
  logic [63:0]  sequence_write_data;
  logic [63:0]  sequence_write_mask;

  oec_sram_256x128 u_program0 (
    .clk        (clk),
    .enable     (program0_enable),
    .write      (program0_write),
    .address    (program0_address),
    .write_data (ram_write_data),
    .read_data  (program0_data)
  );

  oec_sram_256x128 u_program1 (
    .clk        (clk),
    .enable     (program1_enable),
    .write      (program1_write),
    .address    (program1_address),
    .write_data (ram_write_data),
    .read_data  (program1_data)
  );

  oec_sram_128x64 u_header (
    .clk        (clk),
    .enable     (header_enable),
    .write      (header_write),
    .address    (header_address),
    .write_data (ram_write_data[63:0]),
    .read_data  (header_data)
  );

  oec_sram_2p_128x64 u_sequence (
    .clk           (clk),
    .read_enable   (sequence_read_enable),
    .read_address  (sequence_read_address),
    .read_data     (sequence_data),
    .write_enable  (sequence_write_enable),
    .write_address (sequence_write_address),
    .write_data    (sequence_write_data),
    .write_mask    (sequence_write_mask)
  );

  // REGISTER ACCESS
  logic block_program0;
  logic block_program1;
  logic block_header;
  logic block_sequence_read;
  logic block_sequence_write;
  logic grant_program0;
  logic grant_program1;
  logic grant_header;
  logic grant_sequence_read;
  logic grant_sequence_write;
  logic sequencer_program0;
  logic sequencer_program1;
  logic sequencer_header;
  logic sequencer_sequence;
  logic stamper_write;
  logic [7:0] sequencer_program0_address;
  logic [7:0] sequencer_program1_address;
  logic [6:0] sequencer_header_address;
  logic [7:0] sequencer_session;

  oec_dec_access u_access (
    .clk                  (clk),
    .rst                  (rst),
    .ram_request          (ram_request),
    .ram_select           (ram_select),
    .ram_write            (ram_write),
    .ram_half             (ram_address[0]),
    .ram_done             (ram_done),
    .ram_read_data        (ram_read_data),
    .use_program0         (sequencer_program0),
    .use_program1         (sequencer_program1),
    .use_header           (sequencer_header),
    .use_sequence_read    (sequencer_sequence),
    .use_sequence_write   (stamper_write),
    .block_program0       (block_program0),
    .block_program1       (block_program1),
    .block_header         (block_header),
    .block_sequence_read  (block_sequence_read),
    .block_sequence_write (block_sequence_write),
    .grant_program0       (grant_program0),
    .grant_program1       (grant_program1),
    .grant_header         (grant_header),
    .grant_sequence_read  (grant_sequence_read),
    .grant_sequence_write (grant_sequence_write),
    .program0_data        (program0_data),
    .program1_data        (program1_data),
    .header_data          (header_data),
    .sequence_data        (sequence_data)
  );

  assign program0_enable = sequencer_program0 || grant_program0;
  assign program0_write = grant_program0 && ram_write;
  assign program0_address = grant_program0 ? ram_address : sequencer_program0_address;
  assign program1_enable = sequencer_program1 || grant_program1;
  assign program1_write = grant_program1 && ram_write;
  assign program1_address = grant_program1 ? ram_address : sequencer_program1_address;
  assign header_enable = sequencer_header || grant_header;
  assign header_write = grant_header && ram_write;
  assign header_address = grant_header ? ram_address[6:0] : sequencer_header_address;
  assign sequence_read_enable = sequencer_sequence || grant_sequence_read;
  assign sequence_read_address = grant_sequence_read ? ram_address[7:1] : sequencer_session[7:1];

  // WALK AND SEQUENCER
  logic         in_first;
  logic         item_valid;
  logic         item_pop;
  logic [3:0]       item_active;
  logic [3:0]       item_price;
  logic [3:0]       item_seq;
  logic [3:0]       item_order;
  logic [3:0][1:0]  item_size;
  logic [3:0][2:0]  item_exponent;
  logic [3:0][5:0]  item_index;
  logic [3:0][5:0]  item_delta;
  logic [3:0][5:0]  item_target;
  logic [3:0]       item_reachable;
  logic [3:0]       item_window_b;
  logic [3:0]       item_outside;
  logic [3:0][6:0]  item_source_end;
  logic         item_group;
  logic         item_unknown;
  logic [5:0]   item_beat;
  logic         item_beat_end;
  logic         item_words_end;
  logic [6:0]   item_beats;
  logic [5:0]   item_last_keep;
  logic         item_has_group;
  logic [7:0]   item_session;
  logic [11:0]  item_header;
  logic         expect_space;
  logic         sequencer_stall;

  oec_dec_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .accept           (in_valid && in_ready),
    .in_first         (in_first),
    .in_template      (in_data[31:16]),
    .in_user          (in_user),
    .header_enable    (sequencer_header),
    .header_address   (sequencer_header_address),
    .header_data      (header_data[25:0]),
    .program0_enable  (sequencer_program0),
    .program0_address (sequencer_program0_address),
    .program0_data    (program0_data),
    .program1_enable  (sequencer_program1),
    .program1_address (sequencer_program1_address),
    .program1_data    (program1_data),
    .sequence_enable  (sequencer_sequence),
    .sequence_session (sequencer_session),
    .block_header     (block_header),
    .block_program0   (block_program0),
    .block_program1   (block_program1),
    .block_sequence   (block_sequence_read),
    .expect_space     (expect_space),
    .item_valid       (item_valid),
    .item_pop         (item_pop),
    .item_active      (item_active),
    .item_price       (item_price),
    .item_seq         (item_seq),
    .item_order       (item_order),
    .item_size        (item_size),
    .item_exponent    (item_exponent),
    .item_index       (item_index),
    .item_delta       (item_delta),
    .item_target      (item_target),
    .item_reachable   (item_reachable),
    .item_window_b    (item_window_b),
    .item_outside     (item_outside),
    .item_source_end  (item_source_end),
    .item_group       (item_group),
    .item_unknown     (item_unknown),
    .item_beat        (item_beat),
    .item_beat_end    (item_beat_end),
    .item_words_end   (item_words_end),
    .item_beats       (item_beats),
    .item_last_keep   (item_last_keep),
    .item_has_group   (item_has_group),
    .item_session     (item_session),
    .item_header      (item_header),
    .stall            (sequencer_stall)
  );

  logic              scatter_free;
  logic              emit;
  logic              emit_end;
  logic [8*WINDOW_BYTES-1:0] emit_window;
  logic [31:0][5:0]  emit_lane_index;
  logic [31:0]       emit_lane_enable;
  logic [31:0]       emit_mask;
  logic [31:0][1:0]  emit_code;
  logic [1:0]        emit_price_valid;
  logic [1:0][151:0] emit_price_bytes;
  logic [1:0][3:0]   emit_price_offset;
  logic [1:0][2:0]   emit_exponent;
  logic [1:0][1:0]   emit_size;
  logic [1:0][2:0]   emit_target;
  logic              emit_seq_valid;
  logic [31:0]       emit_seq_value;
  logic              emit_seq_high;
  logic              emit_order_valid;
  logic [9:0]        emit_order_id;
  logic              emit_order_high;
  logic              emit_beat_done;
  logic              emit_last;
  logic              emit_sure;
  logic              emit_beat0;
  logic              emit_first;
  logic [5:0]        emit_keep;
  logic [7:0]        emit_session;
  logic              emit_malformed;
  logic              emit_unknown;
  logic              walk_stall;

  oec_dec_walk u_walk (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_keep          (in_keep),
    .in_last          (in_last),
    .in_first         (in_first),
    .item_valid       (item_valid),
    .item_pop         (item_pop),
    .item_active      (item_active),
    .item_price       (item_price),
    .item_seq         (item_seq),
    .item_order       (item_order),
    .item_size        (item_size),
    .item_exponent    (item_exponent),
    .item_index       (item_index),
    .item_delta       (item_delta),
    .item_target      (item_target),
    .item_reachable   (item_reachable),
    .item_window_b    (item_window_b),
    .item_outside     (item_outside),
    .item_source_end  (item_source_end),
    .item_group       (item_group),
    .item_unknown     (item_unknown),
    .item_beat        (item_beat),
    .item_beat_end    (item_beat_end),
    .item_words_end   (item_words_end),
    .item_beats       (item_beats),
    .item_last_keep   (item_last_keep),
    .item_has_group   (item_has_group),
    .item_session     (item_session),
    .item_header      (item_header),
    .scatter_free     (scatter_free),
    .emit             (emit),
    .emit_end         (emit_end),
    .emit_window      (emit_window),
    .emit_lane_index  (emit_lane_index),
    .emit_lane_enable (emit_lane_enable),
    .emit_mask        (emit_mask),
    .emit_code        (emit_code),
    .emit_price_valid (emit_price_valid),
    .emit_price_bytes (emit_price_bytes),
    .emit_price_offset (emit_price_offset),
    .emit_exponent    (emit_exponent),
    .emit_size        (emit_size),
    .emit_target      (emit_target),
    .emit_seq_valid   (emit_seq_valid),
    .emit_seq_value   (emit_seq_value),
    .emit_seq_high    (emit_seq_high),
    .emit_order_valid (emit_order_valid),
    .emit_order_id    (emit_order_id),
    .emit_order_high  (emit_order_high),
    .emit_beat_done   (emit_beat_done),
    .emit_last        (emit_last),
    .emit_sure        (emit_sure),
    .emit_beat0       (emit_beat0),
    .emit_first       (emit_first),
    .emit_keep        (emit_keep),
    .emit_session     (emit_session),
    .emit_malformed   (emit_malformed),
    .emit_unknown     (emit_unknown),
    .stall            (walk_stall)
  );

  // SCATTER AND SCALE
  logic              advance;
  logic              scaled_valid;
  logic              scaled_end;
  logic [255:0]      scaled_lanes;
  logic [31:0]       scaled_mask;
  logic [31:0][1:0]  scaled_code;
  logic [1:0]        scaled_price_valid;
  logic [1:0][2:0]   scaled_target;
  logic [1:0][51:0]  scaled_product;
  logic [1:0]        scaled_overflow;
  logic              scaled_seq_valid;
  logic [31:0]       scaled_seq_value;
  logic              scaled_seq_high;
  logic              scaled_order_valid;
  logic [9:0]        scaled_order_id;
  logic              scaled_order_high;
  logic              scaled_beat_done;
  logic              scaled_last;
  logic              scaled_sure;
  logic              scaled_beat0;
  logic              scaled_first;
  logic [5:0]        scaled_keep;
  logic [7:0]        scaled_session;
  logic              scaled_malformed;
  logic              scaled_unknown;

  oec_dec_scale u_scale (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .emit               (emit),
    .scatter_free       (scatter_free),
    .emit_end           (emit_end),
    .emit_window        (emit_window),
    .emit_lane_index    (emit_lane_index),
    .emit_lane_enable   (emit_lane_enable),
    .emit_mask          (emit_mask),
    .emit_code          (emit_code),
    .emit_price_valid   (emit_price_valid),
    .emit_price_bytes   (emit_price_bytes),
    .emit_price_offset  (emit_price_offset),
    .emit_exponent      (emit_exponent),
    .emit_size          (emit_size),
    .emit_target        (emit_target),
    .emit_seq_valid     (emit_seq_valid),
    .emit_seq_value     (emit_seq_value),
    .emit_seq_high      (emit_seq_high),
    .emit_order_valid   (emit_order_valid),
    .emit_order_id      (emit_order_id),
    .emit_order_high    (emit_order_high),
    .emit_beat_done     (emit_beat_done),
    .emit_last          (emit_last),
    .emit_sure          (emit_sure),
    .emit_beat0         (emit_beat0),
    .emit_first         (emit_first),
    .emit_keep          (emit_keep),
    .emit_session       (emit_session),
    .emit_malformed     (emit_malformed),
    .emit_unknown       (emit_unknown),
    .advance            (advance),
    .scaled_valid       (scaled_valid),
    .scaled_end         (scaled_end),
    .scaled_lanes       (scaled_lanes),
    .scaled_mask        (scaled_mask),
    .scaled_code        (scaled_code),
    .scaled_price_valid (scaled_price_valid),
    .scaled_target      (scaled_target),
    .scaled_product     (scaled_product),
    .scaled_overflow    (scaled_overflow),
    .scaled_seq_valid   (scaled_seq_valid),
    .scaled_seq_value   (scaled_seq_value),
    .scaled_seq_high    (scaled_seq_high),
    .scaled_order_valid (scaled_order_valid),
    .scaled_order_id    (scaled_order_id),
    .scaled_order_high  (scaled_order_high),
    .scaled_beat_done   (scaled_beat_done),
    .scaled_last        (scaled_last),
    .scaled_sure        (scaled_sure),
    .scaled_beat0       (scaled_beat0),
    .scaled_first       (scaled_first),
    .scaled_keep        (scaled_keep),
    .scaled_session     (scaled_session),
    .scaled_malformed   (scaled_malformed),
    .scaled_unknown     (scaled_unknown)
  );

  // SEQUENCE NUMBERS
  logic gap;
  logic pending_full;
  logic commit;

  oec_dec_stamper u_stamper (
    .clk              (clk),
    .rst              (rst),
    .read_issue       (sequencer_sequence),
    .read_session     (sequencer_session),
    .read_data        (sequence_data),
    .expect_space     (expect_space),
    .check_load       (advance && scaled_valid),
    .check_seq        (scaled_seq_valid),
    .check_done       (scaled_beat0 && scaled_beat_done),
    .check_session    (scaled_session),
    .check_value      (scaled_seq_value),
    .check_high       (scaled_seq_high),
    .gap              (gap),
    .pending_full     (pending_full),
    .commit           (commit),
    .register_write   (grant_sequence_write),
    .register_session (ram_address),
    .register_value   (ram_write_data[31:0]),
    .block_write      (block_sequence_write),
    .use_write        (stamper_write),
    .write_enable     (sequence_write_enable),
    .write_address    (sequence_write_address),
    .write_data       (sequence_write_data),
    .write_mask       (sequence_write_mask)
  );

  // CHECK, LOOKUP, RESTORE AND OUT
  oec_dec_output u_output (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .scaled_valid       (scaled_valid),
    .advance            (advance),
    .scaled_end         (scaled_end),
    .scaled_lanes       (scaled_lanes),
    .scaled_mask        (scaled_mask),
    .scaled_code        (scaled_code),
    .scaled_price_valid (scaled_price_valid),
    .scaled_target      (scaled_target),
    .scaled_product     (scaled_product),
    .scaled_overflow    (scaled_overflow),
    .scaled_seq_valid   (scaled_seq_valid),
    .scaled_order_valid (scaled_order_valid),
    .scaled_order_id    (scaled_order_id),
    .scaled_order_high  (scaled_order_high),
    .scaled_beat_done   (scaled_beat_done),
    .scaled_last        (scaled_last),
    .scaled_sure        (scaled_sure),
    .scaled_beat0       (scaled_beat0),
    .scaled_first       (scaled_first),
    .scaled_keep        (scaled_keep),
    .scaled_session     (scaled_session),
    .scaled_malformed   (scaled_malformed),
    .scaled_unknown     (scaled_unknown),
    .gap                (gap),
    .pending_full       (pending_full),
    .commit             (commit),
    .lookup_valid       (lookup_valid),
    .lookup_index       (lookup_index),
    .lookup_ready       (lookup_ready),
    .lookup_entry       ({lookup_entry[127], lookup_entry[125:0]}),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_keep           (out_keep),
    .out_last           (out_last),
    .out_user           (out_user)
  );

  assign stall_cycle = walk_stall || sequencer_stall;

endmodule
