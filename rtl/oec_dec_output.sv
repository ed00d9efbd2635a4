// Decode check, lookup, restore and out stages.
module oec_dec_output
  import oec_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // FROM SCALE 2
  input  logic              scaled_valid,
  output logic              advance,
  input  logic              scaled_end,
  input  logic [255:0]      scaled_lanes,
  input  logic [31:0]       scaled_mask,
  input  logic [31:0][1:0]  scaled_code,
  input  logic [1:0]        scaled_price_valid,
  input  logic [1:0][2:0]   scaled_target,
  input  logic [1:0][51:0]  scaled_product,
  input  logic [1:0]        scaled_overflow,
  input  logic              scaled_seq_valid,
  input  logic              scaled_order_valid,
  input  logic [9:0]        scaled_order_id,
  input  logic              scaled_order_high,
  input  logic              scaled_beat_done,
  input  logic              scaled_last,
  input  logic              scaled_sure,
  input  logic              scaled_beat0,
  input  logic              scaled_first,
  input  logic [5:0]        scaled_keep,
  input  logic [7:0]        scaled_session,
  input  logic              scaled_malformed,
  input  logic              scaled_unknown,

  // STAMPER
  input  logic              gap,
  input  logic              pending_full,
  output logic              commit,

  // ORDER TABLE
  output logic              lookup_valid,
  output logic [9:0]        lookup_index,
  input  logic              lookup_ready,
  input  logic [126:0]      lookup_entry,     // valid bit and the restored fields of the entry

  // HOST_OUT
  output logic              out_valid,
  input  logic              out_ready,
  output logic [255:0]      out_data,
  output logic [31:0]       out_keep,
  output logic              out_last,
  output logic [15:0]       out_user
);

  typedef struct packed {
    logic         finish;                     // end-of-message marker
    logic [255:0] lanes;
    logic [31:0]  mask;
    logic         order_valid;
    logic         order_high;
    logic         seq;
    logic         beat_done;
    logic         last;
    logic         sure;
    logic         beat0;
    logic         first;
    logic [5:0]   keep;
    logic [7:0]   session;
    logic [7:0]   status;
  } part_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [15:0]  user;
    logic         seq;
  } beat_t;

  // CHECK
  logic [255:0] priced;
  part_t        checked;
  part_t        check;
  logic [9:0]   check_order_id;
  logic         check_valid;
  logic         check_lookup;
  logic         check_move;
  logic         check_load;
  logic         check_clk;
  logic         lookup_free;

  always_comb begin
    checked.finish = scaled_end;
    checked.mask = scaled_mask;
    checked.order_valid = scaled_order_valid;
    checked.order_high = scaled_order_high;
    checked.seq = scaled_seq_valid;
    checked.beat_done = scaled_beat_done;
    checked.last = scaled_last;
    checked.sure = scaled_sure;
    checked.beat0 = scaled_beat0;
    checked.first = scaled_first;
    checked.keep = scaled_keep;
    checked.session = scaled_session;
    checked.status = '0;
    checked.status[ST_GAP] = gap;
    checked.status[ST_TEMPLATE] = scaled_unknown;
    checked.status[ST_OVERFLOW] = |(scaled_price_valid & scaled_overflow);
    checked.status[ST_MALFORMED] = scaled_malformed;
    checked.lanes = priced;
  end

  // PRICES INTO THEIR LANES
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      priced[8*p +: 8] = scaled_lanes[8*p +: 8];
      for (int s = 0; s < 2; s++) begin
        logic [2:0]  offset;
        logic [63:0] product;
        offset = 3'(p) - scaled_target[s];
        product = 64'(scaled_product[s]);
        if (scaled_code[p] == 2'(s + 1)) begin
          priced[8*p +: 8] = 8'(product >> {offset, 3'd0});
        end
      end
    end
  end

  // The check stage holds two parts, so the scale stages advance on registered state alone and
  // the order-table handshake stays off the walk's path.
  part_t      second;                         // a part waiting behind the check register
  logic [9:0] second_order_id;
  logic       second_valid;
  logic       check_take;
  logic       second_take;
  logic       second_clk;

  assign check_lookup = check.order_valid && !check.order_high;
  assign check_move = check_valid && (!check_lookup || lookup_ready) && lookup_free;
  assign advance = !(scaled_valid
                     && ((check_valid && second_valid) || (scaled_seq_valid && pending_full)));
  assign check_load = advance && scaled_valid;
  assign check_take = (!check_valid || check_move) && (second_valid || check_load);
  assign second_take = check_load && check_valid && !check_move;

  assign lookup_valid = check_valid && check_lookup && lookup_free;
  assign lookup_index = check_order_id;

  oec_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_take),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  oec_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_take),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge check_clk) begin
    check <= second_valid ? second : checked;
    check_order_id <= second_valid ? second_order_id : scaled_order_id;
  end

  always_ff @(posedge second_clk) begin
    second <= checked;
    second_order_id <= scaled_order_id;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (check_valid) begin
        check_valid <= !check_move || second_valid || check_load;
      end else begin
        check_valid <= check_load;
      end

      if (second_valid) begin
        second_valid <= !check_move;
      end else begin
        second_valid <= second_take;
      end
    end
  end

  // LOOKUP
  part_t        looked;
  logic         looked_valid;
  logic         looked_read;                  // a lookup was accepted as this part entered
  logic         looked_fresh;                 // the entry is on lookup_entry this cycle
  logic         looked_changed;               // the lookup stage was loaded at the last edge
  logic [126:0] held_entry;                   // valid bit and the restored fields
  logic [126:0] found_entry;
  logic         looked_move;
  logic         looked_clk;
  logic         held_clk;

  assign lookup_free = !looked_valid || looked_move;

  oec_clock_gate u_looked_gate (
    .clk         (clk),
    .enable      (check_move),
    .test_enable (scan_en),
    .gated_clk   (looked_clk)
  );

  always_ff @(posedge looked_clk) begin
    looked <= check;
  end

  oec_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (looked_fresh),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_entry <= lookup_entry;
  end

  assign found_entry = looked_fresh ? lookup_entry : held_entry;

  // RESTORE
  logic         restore_valid;
  logic         restore_complete;
  logic [255:0] restore_lanes;
  logic [31:0]  restore_mask;
  logic         restore_last;
  logic         restore_sure;
  logic         restore_beat0;
  logic [5:0]   restore_keep;
  logic [7:0]   restore_session;
  logic         restore_order;                // this beat 0 takes the looked-up fields
  logic         restore_found;
  logic [125:0] restore_entry;                // host identifier, price, quantity, template
  logic [7:0]   status_sum;                   // message status so far
  logic         seq_seen;                     // message carries a sequence number
  logic         restore_go;
  logic         restore_merge;
  logic         restore_load;
  logic         restore_clk;
  logic         entry_clk;
  logic         looked_found;
  logic         spare_valid;

  assign looked_found = looked.order_valid && !looked.order_high && found_entry[126];
  assign restore_go = restore_valid && restore_complete && (restore_sure || looked_valid)
                      && !spare_valid;
  assign looked_move = looked_valid && (looked.finish ? restore_go
                                        : (!restore_valid || restore_go || !restore_complete));
  assign restore_merge = restore_valid && !restore_complete;
  assign restore_load = looked_move && !looked.finish;

  oec_clock_gate u_restore_gate (
    .clk         (clk),
    .enable      (restore_load),
    .test_enable (scan_en),
    .gated_clk   (restore_clk)
  );

  logic [255:0] looked_lanes;
  logic [31:0]  looked_mask;

  assign looked_lanes = looked.lanes;
  assign looked_mask = looked.mask;

  always_ff @(posedge restore_clk) begin
    for (int p = 0; p < 32; p++) begin
      if (looked_mask[p] || !restore_merge) begin
        restore_lanes[8*p +: 8] <= looked_lanes[8*p +: 8];
      end
    end
    restore_mask <= restore_merge ? restore_mask | looked.mask : looked.mask;
    restore_last <= looked.last;
    restore_sure <= looked.sure;
    restore_beat0 <= looked.beat0;
    restore_keep <= looked.keep;
    restore_session <= looked.session;
  end

  oec_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (restore_load && looked.order_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    restore_entry <= found_entry[125:0];
    restore_found <= looked_found;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      restore_valid <= 1'b0;
      restore_complete <= 1'b0;
      restore_order <= 1'b0;
      status_sum <= 8'd0;
      seq_seen <= 1'b0;
    end else begin
      if (restore_load) begin
        restore_valid <= 1'b1;
        restore_complete <= looked.beat_done;
        restore_order <= (restore_merge && restore_order) || looked.order_valid;
      end else if (restore_go) begin
        restore_valid <= 1'b0;
      end

      if (looked_move) begin
        status_sum <= (looked.first ? 8'd0 : status_sum) | looked.status
                      | (looked.order_valid && !looked_found ? 8'(1 << ST_ORDER) : 8'd0);
        seq_seen <= (looked.first ? 1'b0 : seq_seen) || looked.seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      looked_valid <= 1'b0;
      looked_read <= 1'b0;
    end else begin
      if (check_move) begin
        looked_valid <= 1'b1;
        looked_read <= check_lookup;
      end else if (looked_move) begin
        looked_valid <= 1'b0;
      end
    end
  end

  assign looked_fresh = looked_valid && looked_read && looked_changed;

  always_ff @(posedge clk) begin
    if (rst) begin
      looked_changed <= 1'b0;
    end else begin
      looked_changed <= check_move;
    end
  end

  // The found fields replace bytes 8 to 23 of beat 0, and an unknown order leaves them zero.
  beat_t       leaving;
  logic [31:0] keep;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      keep[i] = restore_keep > 6'(i);
    end
  end

  always_comb begin
    logic ends;
    ends = restore_last || (looked_valid && looked.finish);

    leaving.data = restore_lanes;
    if (restore_beat0 && restore_order) begin
      if (restore_found) begin
        leaving.data[191:64] = {2'd0, restore_entry};
      end else begin
        leaving.data[191:64] = '0;
      end
    end

    leaving.keep = keep;

    leaving.last = ends;
    leaving.user[7:0] = restore_session;
    leaving.user[15:8] = 8'd0;
    if (ends) begin
      leaving.user[15:8] = status_sum | (looked_valid && looked.finish ? looked.status : 8'd0);
    end
    leaving.seq = seq_seen;
  end

  // OUT AND SPARE
  // The spare register takes a beat while host_out waits, so out_ready reaches only these two.
  beat_t out_beat;
  beat_t spare_beat;
  logic  out_take;
  logic  out_clk;
  logic  spare_clk;

  assign out_take = !out_valid || out_ready;

  oec_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_take && (spare_valid || restore_go)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  oec_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (!out_take && restore_go),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= spare_valid ? spare_beat : leaving;
  end

  always_ff @(posedge spare_clk) begin
    spare_beat <= leaving;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_take) begin
      out_valid <= spare_valid || restore_go;
      spare_valid <= 1'b0;
    end else if (restore_go) begin
      spare_valid <= 1'b1;
    end
  end

  assign out_data = out_beat.data;
  assign out_keep = out_beat.keep;
  assign out_last = out_beat.last;
  assign out_user = out_beat.user;
  assign commit = out_valid && out_ready && out_beat.last && out_beat.seq;

endmodule
