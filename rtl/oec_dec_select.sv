// Lane selects of one decode program word, from its placed field operations.
module oec_dec_select
  import oec_pkg::*;
(
  input  logic [1:0]       mode,              // 0 fixed beat, 1 group entry, 2 beat copied whole
  input  logic [3:0]       op_active,
  input  logic [3:0]       op_price,
  input  logic [3:0]       op_seq,
  input  logic [3:0]       op_order,
  input  logic [3:0][1:0]  op_size,
  input  logic [3:0][2:0]  op_exponent,
  input  logic [3:0][5:0]  op_index,
  input  logic [3:0][5:0]  op_delta,
  input  logic [3:0][5:0]  op_target,
  input  logic [3:0]       op_reachable,
  input  logic [3:0]       op_window_b,

  // OUTPUT LANES
  output logic [31:0]      lane_valid,
  output logic [31:0]      lane_price,
  output logic [31:0]      lane_slot,         // scaler of a price lane
  output logic [31:0][1:0] lane_cycle,
  output logic [31:0][1:0] lane_op,
  output logic [31:0][5:0] lane_index,        // byte of the window

  // PRICES, IN ORDER OF THE WORD
  output logic [3:0]       price_valid,
  output logic [3:0][1:0]  price_op,
  output logic [3:0][1:0]  price_cycle,
  output logic [3:0]       price_slot,
  output logic [3:0][5:0]  price_index,
  output logic [3:0][2:0]  price_exponent,
  output logic [3:0][1:0]  price_size,
  output logic [3:0][2:0]  price_target,      // lane p takes product byte p minus this

  // SEQUENCE AND ORDER FIELDS, BYTES OF THE FIRST WIRE BEAT
  output logic             seq_valid,
  output logic [1:0]       seq_op,
  output logic [4:0]       seq_index,
  output logic [1:0]       seq_size,
  output logic             order_valid,
  output logic [1:0]       order_op,
  output logic [4:0]       order_index,
  output logic [1:0]       order_size,

  // CYCLES
  output logic             window_b,          // some source lies in window B
  output logic [1:0]       first_b,           // first cycle that reads window B
  output logic [1:0]       last_cycle
);

  localparam logic [1:0] MODE_FIXED = 2'd0;
  localparam logic [1:0] MODE_COPY = 2'd2;

  logic [3:0]  active;
  logic [3:0]  is_price;
  logic [1:0]  cycle [4];
  logic [3:0]  slot;
  logic [2:0]  count_a;
  logic [2:0]  count_b;

  // CYCLE OF EACH OPERATION
  // Window A copies go first, then its prices two at a time, then window B the same way.
  always_comb begin
    logic [1:0] cycles_a;

    count_a = 3'd0;
    count_b = 3'd0;
    window_b = 1'b0;

    for (int i = 0; i < 4; i++) begin
      active[i] = mode != MODE_COPY && op_active[i];
      is_price[i] = active[i] && op_price[i];
      window_b = window_b || (active[i] && op_window_b[i]);
      slot[i] = op_window_b[i] ? count_b[0] : count_a[0];
      cycle[i] = op_window_b[i] ? 2'(count_b[2:1]) : 2'(count_a[2:1]);

      if (is_price[i] && op_window_b[i]) begin
        count_b = count_b + 3'd1;
      end else if (is_price[i]) begin
        count_a = count_a + 3'd1;
      end
    end

    cycles_a = count_a > 3'd2 ? 2'd2 : 2'd1;
    first_b = cycles_a;
    last_cycle = cycles_a - 2'd1 + (window_b ? (count_b > 3'd2 ? 2'd2 : 2'd1) : 2'd0);

    for (int i = 0; i < 4; i++) begin
      if (!is_price[i]) begin
        cycle[i] = 2'd0;
      end
      if (active[i] && op_window_b[i]) begin
        cycle[i] = cycle[i] + first_b;
      end
    end
  end

  // LANES
  // The highest operation that covers a lane wins it.
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      logic [1:0] winner;
      logic       covered;

      winner = 2'd0;
      covered = 1'b0;

      for (int i = 0; i < 4; i++) begin
        logic [5:0] offset;
        offset = 6'(p) - op_target[i];
        if (active[i] && op_reachable[i] && offset < (6'd1 << op_size[i])) begin
          winner = 2'(i);
          covered = 1'b1;
        end
      end

      lane_valid[p] = covered || mode == MODE_COPY;
      lane_price[p] = covered && is_price[winner];
      lane_slot[p] = slot[winner];
      lane_cycle[p] = cycle[winner];
      lane_op[p] = winner;
      lane_index[p] = mode == MODE_COPY ? 6'(p + TAIL_BYTES) : 6'(p) + op_delta[winner];
    end
  end

  // PRICES
  always_comb begin
    logic [2:0] found;

    found = 3'd0;
    for (int k = 0; k < 4; k++) begin
      price_valid[k] = 1'b0;
      price_op[k] = 2'd0;
      price_cycle[k] = 2'd0;
      price_slot[k] = 1'b0;
      price_index[k] = 6'd0;
      price_exponent[k] = 3'd0;
      price_size[k] = 2'd0;
      price_target[k] = 3'd0;
    end

    for (int i = 0; i < 4; i++) begin
      if (is_price[i]) begin
        price_valid[found[1:0]] = 1'b1;
        price_op[found[1:0]] = 2'(i);
        price_cycle[found[1:0]] = cycle[i];
        price_slot[found[1:0]] = slot[i];
        price_index[found[1:0]] = op_index[i];
        price_exponent[found[1:0]] = op_exponent[i];
        price_size[found[1:0]] = op_size[i];
        price_target[found[1:0]] = 3'(op_target[i]);
        found = found + 3'd1;
      end
    end
  end

  // SEQUENCE AND ORDER FIELDS
  // Both lie in the first wire beat, whose bytes start TAIL_BYTES into window A.
  always_comb begin
    seq_valid = 1'b0;
    seq_op = 2'd0;
    seq_index = 5'd0;
    seq_size = 2'd0;
    order_valid = 1'b0;
    order_op = 2'd0;
    order_index = 5'd0;
    order_size = 2'd0;

    for (int i = 0; i < 4; i++) begin
      if (active[i] && mode == MODE_FIXED && op_seq[i]) begin
        seq_valid = 1'b1;
        seq_op = 2'(i);
        seq_index = 5'(op_index[i] - 6'(TAIL_BYTES));
        seq_size = op_size[i];
      end

      if (active[i] && mode == MODE_FIXED && op_order[i]) begin
        order_valid = 1'b1;
        order_op = 2'(i);
        order_index = 5'(op_index[i] - 6'(TAIL_BYTES));
        order_size = op_size[i];
      end
    end
  end

endmodule
