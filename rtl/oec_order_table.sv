// Order table: four RAM banks behind a two-entry insert buffer, with lookup bypass and register access.
module oec_order_table
  import oec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // ENCODER INSERTS
  input  logic         insert_valid,
  input  logic [9:0]   insert_index,
  input  logic [127:0] insert_entry,

  // DECODER LOOKUPS
  input  logic         lookup_valid,
  input  logic [9:0]   lookup_index,
  output logic         lookup_ready,
  output logic [127:0] lookup_entry,

  // REGISTER PORT
  input  logic         reg_request,         // held high until reg_done, low in the cycle after it
  input  logic         reg_clear,           // with reg_request: zero every entry, a row of all banks a cycle
  input  logic         reg_write,
  input  logic [9:0]   reg_index,
  input  logic [127:0] reg_write_data,
  output logic         reg_done,            // cycle after the access, or after the last cleared row
  output logic [127:0] reg_read_data        // valid with reg_done on a read
);

  localparam int BANKS = 4;
  localparam int STEAL_WAIT = 16;           // cycles a register access yields to the traffic

  // INSERT BUFFER
  // An insert tries its bank in its own cycle and is forced in its third, so the buffer never
  // holds more than two and never fills.
  logic [1:0]   slot_valid;
  logic [1:0]   slot_aged;                 // second cycle in the buffer, the insert must go
  logic [9:0]   slot_index [2];
  logic [127:0] slot_entry [2];            // order_entry_t layout
  logic         head;
  logic         tail;
  logic [1:0]   slot_clk;

  // insert candidate
  logic         buffer_empty;
  logic         candidate_valid;
  logic         candidate_aged;
  logic [9:0]   candidate_index;
  logic [127:0] candidate_entry;
  logic [1:0]   candidate_bank;

  assign buffer_empty = !slot_valid[head];
  assign candidate_valid = insert_valid || !buffer_empty;
  assign candidate_aged = !buffer_empty && slot_aged[head];
  assign candidate_index = buffer_empty ? insert_index : slot_index[head];
  assign candidate_entry = buffer_empty ? insert_entry : slot_entry[head];
  assign candidate_bank = candidate_index[1:0];

  // REGISTER ACCESS
  logic       reg_pending;
  logic [4:0] reg_wait;
  logic [7:0] clear_row;
  logic [3:0] reg_banks;
  logic [7:0] reg_row;
  logic       reg_read;

  assign reg_pending = reg_request && !reg_done && !rst;
  assign reg_banks = reg_clear ? 4'b1111 : 4'b0001 << reg_index[1:0];
  assign reg_row = reg_clear ? clear_row : reg_index[9:2];
  assign reg_read = !reg_write && !reg_clear;

  // ARBITRATION
  // One access per bank per cycle, in this order: an aged insert, a register access that has waited
  // its 16 cycles, a lookup, a younger insert, then a register access. Inserts and register writes
  // share one write data bus to all banks, so they never go in the same cycle.
  logic       forced_insert;
  logic       reg_steal;
  logic       reg_go;
  logic       insert_go;
  logic       lookup_go;
  logic [1:0] lookup_bank;
  logic       reg_meets_candidate;         // same bank, or both need the write bus

  assign lookup_bank = lookup_index[1:0];
  assign reg_meets_candidate = reg_banks[candidate_bank] || !reg_read;
  assign forced_insert = candidate_aged;
  assign reg_steal = reg_pending && reg_wait == 5'(STEAL_WAIT) && !(forced_insert && reg_meets_candidate);
  assign reg_go = reg_steal || (reg_pending && !lookup_valid && !(candidate_valid && reg_meets_candidate));
  assign insert_go = forced_insert
                  || (candidate_valid && !(reg_steal && reg_meets_candidate)
                      && !(lookup_valid && lookup_bank == candidate_bank));

  // A stolen cycle stops every lookup, because the read data path is shared with the register side.
  assign lookup_ready = !reg_steal && !(forced_insert && lookup_bank == candidate_bank);
  assign lookup_go = lookup_valid && lookup_ready;

  // BANKS
  logic [BANKS-1:0] lookup_here;
  logic [BANKS-1:0] insert_here;
  logic [BANKS-1:0] reg_here;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [7:0]       bank_row [BANKS];
  logic [127:0]     bank_read_data [BANKS];
  logic             write_from_reg;
  logic [127:0]     write_bus;

  // The bus select leaves out the lookup, to keep lookup_valid off the 128-bit mux.
  assign write_from_reg = reg_pending && !reg_read && !forced_insert && (reg_wait == 5'(STEAL_WAIT) || !candidate_valid);
  assign write_bus = write_from_reg ? (reg_clear ? '0 : reg_write_data) : candidate_entry;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup_here[b] = lookup_go && lookup_bank == 2'(b);
      insert_here[b] = insert_go && candidate_bank == 2'(b);
      reg_here[b] = reg_go && reg_banks[b];
      bank_enable[b] = lookup_here[b] || insert_here[b] || reg_here[b];
      bank_write[b] = insert_here[b] || (reg_here[b] && !reg_read);

      if (lookup_here[b]) begin
        bank_row[b] = lookup_index[9:2];
      end else if (insert_here[b]) begin
        bank_row[b] = candidate_index[9:2];
      end else begin
        bank_row[b] = reg_row;
      end
    end
  end

  oec_sram_256x128 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_row[0]),
    .write_data (write_bus),
    .read_data  (bank_read_data[0])
  );

  oec_sram_256x128 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_row[1]),
    .write_data (write_bus),
    .read_data  (bank_read_data[1])
  );

  oec_sram_256x128 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_row[2]),
    .write_data (write_bus),
    .read_data  (bank_read_data[2])
  );

  oec_sram_256x128 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_row[3]),
    .write_data (write_bus),
    .read_data  (bank_read_data[3])
  );

  // BUFFER CONTROL
  logic store;
  logic drain;

  assign store = insert_valid && !(buffer_empty && insert_go);
  assign drain = insert_go && !buffer_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 2'b00;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      if (drain) begin
        slot_valid[head] <= 1'b0;
        head <= !head;
      end

      // With both slots held the head drains at this edge, so the new insert can take its slot.
      if (store) begin
        slot_valid[tail] <= 1'b1;
        tail <= !tail;
      end
    end
  end

  // slot ages
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      slot_aged[s] <= !(store && tail == 1'(s));
    end
  end

  // slot registers
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [9:0]   index;
    logic [127:0] entry;

    oec_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && tail == 1'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      index <= insert_index;
      entry <= insert_entry;
    end

    assign slot_index[s] = index;
    assign slot_entry[s] = entry;
  end

  // LOOKUP BYPASS
  // A buffered insert of the index wins over the RAM word. Two buffered copies of one index never
  // meet a lookup, because the older one is aged and holds their bank.
  logic         hit;
  logic         hit_slot;
  logic         hit_held;
  logic [127:0] hit_entry;
  logic [1:0]   read_bank;
  logic         hit_clk;

  logic [1:0] slot_match;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_match[s] = slot_valid[s] && slot_index[s] == lookup_index;
    end
  end

  assign hit = |slot_match;
  assign hit_slot = slot_match[1];

  // held hit entry
  oec_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (lookup_go && hit),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_entry <= slot_entry[hit_slot];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_held <= 1'b0;
    end else if (lookup_go) begin
      hit_held <= hit;
    end

    if (lookup_go) begin
      read_bank <= lookup_bank;
    end else if (reg_go && reg_read) begin
      read_bank <= reg_index[1:0];
    end
  end

  // read data
  assign reg_read_data = bank_read_data[read_bank];
  assign lookup_entry = hit_held ? hit_entry : bank_read_data[read_bank];

  // REGISTER SIDE
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done <= 1'b0;
      reg_wait <= 5'd0;
      clear_row <= 8'd0;
    end else begin
      reg_done <= reg_go && (!reg_clear || clear_row == 8'd255);

      if (!reg_pending || reg_go) begin
        reg_wait <= 5'd0;
      end else if (reg_wait != 5'(STEAL_WAIT)) begin
        reg_wait <= reg_wait + 5'd1;
      end

      // clear progress
      if (!reg_request || !reg_clear) begin
        clear_row <= 8'd0;
      end else if (reg_go) begin
        clear_row <= clear_row + 8'd1;
      end
    end
  end

endmodule
