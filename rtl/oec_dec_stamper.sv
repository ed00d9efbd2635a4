// Decode session stamper for the expected sequence numbers.
module oec_dec_stamper (
  input  logic        clk,
  input  logic        rst,

  // READ AT FETCH
  input  logic        read_issue,             // a message's number is read at this edge
  input  logic [7:0]  read_session,
  input  logic [63:0] read_data,              // sequence RAM output in the next cycle
  output logic        expect_space,

  // CHECK STAGE
  input  logic        check_load,             // a partial enters the check stage at this edge
  input  logic        check_seq,
  input  logic        check_done,             // the last part of beat 0
  input  logic [7:0]  check_session,
  input  logic [31:0] check_value,
  input  logic        check_high,
  output logic        gap,
  output logic        pending_full,

  // COMMIT AT THE LAST HOST BEAT
  input  logic        commit,

  // REGISTER WRITES OF NUMBERS
  input  logic        register_write,         // performed at this edge
  input  logic [7:0]  register_session,
  input  logic [31:0] register_value,
  input  logic        block_write,            // a register write takes the port this cycle
  output logic        use_write,

  // SEQUENCE RAM WRITE PORT
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask
);

  localparam int EXPECT = 8;
  localparam int PENDING = 8;

  // RAM WRITES SEEN BY WAITING NUMBERS
  logic        head_write;
  logic [7:0]  head_session;                  // oldest number waiting for its write-back
  logic [31:0] head_value;
  logic        snoop;
  logic [7:0]  snoop_session;
  logic [31:0] snoop_value;
  logic        snoop_last;
  logic [7:0]  snoop_last_session;
  logic [31:0] snoop_last_value;

  // EXPECTED NUMBERS, ONE PER MESSAGE FROM FETCH TO CHECK
  logic [EXPECT-1:0][7:0]  expect_session;   // packed, so that each entry stays a set of named flops
  logic [EXPECT-1:0][31:0] expect_value;
  logic [2:0]        expect_write;
  logic [2:0]        expect_read;
  logic [3:0]        expect_count;
  logic              read_landing;
  logic [7:0]        landing_session;
  logic [31:0]       landing_value;
  logic              expect_pop;
  logic [EXPECT-1:0] expect_hit;              // the write of this edge updates the entry

  // The session compares use the register session and the head session directly, so the late
  // port grant only picks a result.
  always_comb begin
    for (int i = 0; i < EXPECT; i++) begin
      expect_hit[i] = register_write ? expect_session[i] == register_session
                                     : head_write && expect_session[i] == head_session;
    end
  end

  // A read and a write of one word at the same edge return the old word, so the write of the
  // read edge is applied to the landing number as well as the write of this edge.
  logic landing_hit;

  assign landing_hit = register_write ? register_session == landing_session
                                      : head_write && head_session == landing_session;

  always_comb begin
    landing_value = landing_session[0] ? read_data[63:32] : read_data[31:0];
    if (snoop_last && snoop_last_session == landing_session) begin
      landing_value = snoop_last_value;
    end
    if (landing_hit) begin
      landing_value = snoop_value;
    end
  end

  assign expect_pop = check_load && check_done;
  assign expect_space = expect_count + 4'(read_landing) < 4'(EXPECT);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_landing <= 1'b0;
      expect_write <= 3'd0;
      expect_read <= 3'd0;
      expect_count <= 4'd0;
    end else begin
      read_landing <= read_issue;
      if (read_landing) begin
        expect_write <= expect_write + 3'd1;
      end
      if (expect_pop) begin
        expect_read <= expect_read + 3'd1;
      end
      expect_count <= expect_count + 4'(read_landing) - 4'(expect_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      landing_session <= read_session;
    end

    for (int i = 0; i < EXPECT; i++) begin
      if (read_landing && expect_write == 3'(i)) begin
        expect_session[i] <= landing_session;
        expect_value[i] <= landing_value;
      end else if (expect_hit[i]) begin
        expect_value[i] <= snoop_value;
      end
    end
  end

  // NUMBERS CHECKED AND WAITING FOR THEIR COMMIT
  logic [7:0]         pending_session [PENDING];
  logic [31:0]        pending_value [PENDING];
  logic [PENDING-1:0] pending_cancelled;
  logic [PENDING-1:0] pending_committed;
  logic [2:0]         pending_write;
  logic [2:0]         pending_read;
  logic [2:0]         pending_commit;
  logic [3:0]         pending_count;
  logic               commit_seen;
  logic               pending_push;
  logic               pending_pop;
  logic [31:0]        received_next;

  assign pending_push = check_load && check_seq;
  assign pending_full = pending_count == 4'(PENDING);
  assign received_next = check_value + 32'd1;

  // FORWARDING
  // The newest uncancelled number of the session wins over the one read at fetch. The received
  // number is compared with every candidate at once and the winner's result is taken.
  logic [PENDING-1:0] pending_live;
  logic [PENDING-1:0] pending_equal;
  logic               expect_equal;
  logic               equal;

  always_comb begin
    for (int i = 0; i < PENDING; i++) begin
      logic [2:0] age;
      age = 3'(i) - pending_read;
      pending_live[i] = 4'(age) < pending_count && !pending_cancelled[i];
      pending_equal[i] = pending_value[i] == check_value;
    end

    expect_equal = expect_value[expect_read] == check_value;
    equal = expect_equal;
    for (int k = 0; k < PENDING; k++) begin
      logic [2:0] slot;
      slot = pending_read + 3'(k);
      if (pending_live[slot] && pending_session[slot] == check_session) begin
        equal = pending_equal[slot];
      end
    end
  end

  assign gap = check_seq && (check_high || !equal);

  // HEAD WRITE-BACK
  // The oldest entry's session, number and flags sit in registers of their own, loaded with the
  // entry that will be the oldest after this edge, so the write port request starts from flops.
  logic               head_ready;
  logic               head_committed;
  logic               head_cancelled;
  logic [PENDING-1:0] cancelled_next;
  logic [PENDING-1:0] committed_next;
  logic [2:0]         read_next;
  logic [7:0]         session_kept;
  logic [7:0]         session_popped;
  logic [31:0]        value_kept;
  logic [31:0]        value_popped;

  assign head_ready = pending_count != 4'd0 && head_committed;
  assign use_write = head_ready && !head_cancelled;
  assign head_write = use_write && !block_write;
  assign pending_pop = head_ready && (head_cancelled || !block_write);

  always_comb begin
    snoop = register_write || head_write;
    snoop_session = register_write ? register_session : head_session;
    snoop_value = register_write ? register_value : head_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_last <= 1'b0;
    end else begin
      snoop_last <= snoop;
    end
    snoop_last_session <= snoop_session;
    snoop_last_value <= snoop_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_seen <= 1'b0;
      pending_write <= 3'd0;
      pending_read <= 3'd0;
      pending_commit <= 3'd0;
      pending_count <= 4'd0;
      pending_cancelled <= '0;
      pending_committed <= '0;
      head_cancelled <= 1'b0;
      head_committed <= 1'b0;
    end else begin
      commit_seen <= commit;

      if (pending_push) begin
        pending_write <= pending_write + 3'd1;
      end
      if (pending_pop) begin
        pending_read <= pending_read + 3'd1;
      end
      if (commit_seen) begin
        pending_commit <= pending_commit + 3'd1;
      end
      pending_count <= pending_count + 4'(pending_push) - 4'(pending_pop);

      pending_cancelled <= cancelled_next;
      pending_committed <= committed_next;
      head_cancelled <= cancelled_next[read_next];
      head_committed <= committed_next[read_next];
    end
  end

  // A register write cancels every older write-back of its session, the one entering now too.
  always_comb begin
    for (int i = 0; i < PENDING; i++) begin
      cancelled_next[i] = pending_cancelled[i];
      committed_next[i] = pending_committed[i];
      if (pending_push && pending_write == 3'(i)) begin
        cancelled_next[i] = register_write && register_session == check_session;
        committed_next[i] = 1'b0;
      end else begin
        if (register_write && pending_session[i] == register_session) begin
          cancelled_next[i] = 1'b1;
        end
        if (commit_seen && pending_commit == 3'(i)) begin
          committed_next[i] = 1'b1;
        end
      end
    end
  end

  // Both outcomes of the pop are prepared, and the pop only picks one.
  assign read_next = pending_read + 3'(pending_pop);

  always_comb begin
    logic [2:0] read_after;

    read_after = pending_read + 3'd1;
    session_kept = pending_session[pending_read];
    value_kept = pending_value[pending_read];
    session_popped = pending_session[read_after];
    value_popped = pending_value[read_after];

    if (pending_push && pending_write == pending_read) begin
      session_kept = check_session;
      value_kept = received_next;
    end

    if (pending_push && pending_write == read_after) begin
      session_popped = check_session;
      value_popped = received_next;
    end
  end

  always_ff @(posedge clk) begin
    head_session <= pending_pop ? session_popped : session_kept;
    head_value <= pending_pop ? value_popped : value_kept;
  end

  always_ff @(posedge clk) begin
    if (pending_push) begin
      pending_session[pending_write] <= check_session;
      pending_value[pending_write] <= received_next;
    end
  end

  // WRITE PORT
  logic [7:0]  write_session;
  logic [31:0] write_value;

  assign write_enable = snoop;
  assign write_session = snoop_session;
  assign write_value = snoop_value;
  assign write_address = write_session[7:1];
  assign write_data = {write_value, write_value};
  assign write_mask = write_session[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

endmodule
