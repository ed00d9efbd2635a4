// Encoder session stamper: forwards outbound sequence numbers to the out stage and commits them.
module oec_enc_stamper
  import oec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // READS
  input  logic                  start_issue,
  input  logic                  message_begin,
  input  logic [7:0]            message_session,      // also the session of the read in flight
  input  logic [63:0]           sequence_data,

  // PIPELINE
  input  logic                  hold,
  output logic [31:0]           sequence_number,

  // OUT STAGE
  input  logic [1:0]            pending_valid,
  input  logic [1:0][7:0]       pending_session,
  input  logic [1:0][31:0]      pending_value,
  input  logic                  commit_valid,
  input  logic [7:0]            commit_session,
  input  logic [31:0]           commit_value,
  input  logic                  broadcast_valid,
  input  logic [7:0]            broadcast_session,
  input  logic [31:0]           broadcast_value,

  // REGISTER WRITES
  input  logic                  register_write,
  input  logic [7:0]            register_session,
  input  logic [31:0]           register_value,
  output logic                  deferred_valid,

  // SEQUENCE RAM WRITE PORT
  output logic                  write_enable,
  output logic [6:0]            write_address,
  output logic [63:0]           write_data,
  output logic [63:0]           write_mask
);

  // WRITE PORT
  logic [7:0]  deferred_session;
  logic [31:0] deferred_value;
  logic [7:0]  write_session;
  logic [31:0] write_value;
  logic        defer_commit;

  // A commit that meets a register write waits one cycle, and one that meets a register
  // write of its own session is dropped, because the register value is newer.
  assign defer_commit = commit_valid && (deferred_valid || register_write)
                     && !(register_write && register_session == commit_session);

  always_comb begin
    if (deferred_valid) begin
      write_session = deferred_session;
      write_value = deferred_value;
    end else if (register_write) begin
      write_session = register_session;
      write_value = register_value;
    end else begin
      write_session = commit_session;
      write_value = commit_value;
    end
  end

  assign write_enable = deferred_valid || register_write || commit_valid;
  assign write_address = write_session[7:1];
  assign write_data = {write_value, write_value};
  assign write_mask = write_session[0] ? {32'hFFFF_FFFF, 32'h0000_0000} : {32'h0000_0000, 32'hFFFF_FFFF};

  always_ff @(posedge clk) begin
    if (rst) begin
      deferred_valid <= 1'b0;
    end else begin
      deferred_valid <= defer_commit;
    end
  end

  // The copy is taken in every cycle and read only after a deferral, so the sink's ready reaches
  // the valid flag alone.
  always_ff @(posedge clk) begin
    deferred_session <= commit_session;
    deferred_value <= commit_value;
  end

  // NEWEST VALUES OF THE LAST EDGE
  logic        written_valid;
  logic [7:0]  written_session;
  logic [31:0] written_value;
  logic        update_valid;
  logic [7:0]  update_session;
  logic [31:0] update_value;
  logic        announce_valid;
  logic [7:0]  announce_session;
  logic [31:0] announce_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= 1'b0;
      update_valid <= 1'b0;
      announce_valid <= 1'b0;
    end else begin
      written_valid <= write_enable;
      update_valid <= register_write;
      announce_valid <= broadcast_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_session <= write_session;
    written_value <= write_value;
    update_session <= register_session;
    update_value <= register_value;
    announce_session <= broadcast_session;
    announce_value <= broadcast_value;
  end

  // Register writes and commits formed at the out stage replace a carried number.
  function automatic logic [31:0] snoop(logic [31:0] value, logic [7:0] session,
                                        logic update, logic [7:0] update_at, logic [31:0] update_to,
                                        logic announce, logic [7:0] announce_at, logic [31:0] announce_to);
    if (update && update_at == session) begin
      return update_to;
    end else if (announce && announce_at == session) begin
      return announce_to;
    end
    return value;
  endfunction

  // READ IN FLIGHT
  // The value follows every write of the session, because a new read clears the flag anyway,
  // so the start decision reaches the flag alone.
  logic        override_valid;
  logic        override_hit;
  logic [31:0] override_value;

  assign override_hit = written_valid && written_session == message_session;

  always_ff @(posedge clk) begin
    if (start_issue) begin
      override_valid <= 1'b0;
    end else if (override_hit) begin
      override_valid <= 1'b1;
    end

    if (override_hit) begin
      override_value <= written_value;
    end
  end

  // NUMBER AT THE DECODE STAGE
  logic [31:0] read_value;
  logic [31:0] begin_value;
  logic [31:0] decode_value;
  logic [7:0]  decode_session;

  assign read_value = message_session[0] ? sequence_data[63:32] : sequence_data[31:0];

  // Newest first: the spare, the out register, the deferred commit, the last write.
  always_comb begin
    if (pending_valid[1] && pending_session[1] == message_session) begin
      begin_value = pending_value[1];
    end else if (pending_valid[0] && pending_session[0] == message_session) begin
      begin_value = pending_value[0];
    end else if (deferred_valid && deferred_session == message_session) begin
      begin_value = deferred_value;
    end else if (written_valid && written_session == message_session) begin
      begin_value = written_value;
    end else if (override_valid) begin
      begin_value = override_value;
    end else begin
      begin_value = read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (message_begin) begin
      decode_value <= begin_value;
      decode_session <= message_session;
    end else begin
      decode_value <= snoop(decode_value, decode_session, update_valid, update_session, update_value,
                            announce_valid, announce_session, announce_value);
    end
  end

  // CARRIED NUMBERS, SELECT TO SCALE STAGE
  logic [2:0][31:0] carried_value;
  logic [2:0][7:0]  carried_session;
  logic [1:0][31:0] snooped_value;
  logic [31:0]      decode_snooped;

  assign decode_snooped = snoop(decode_value, decode_session, update_valid, update_session, update_value,
                                announce_valid, announce_session, announce_value);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      snooped_value[s] = snoop(carried_value[s], carried_session[s], update_valid, update_session,
                               update_value, announce_valid, announce_session, announce_value);
    end
  end

  // The last stage is snooped with session compares made a cycle early, so that only the
  // values reach the out stage's merge.
  logic [7:0] out_session_next;
  logic       update_hits_out;
  logic       announce_hits_out;

  assign out_session_next = hold ? carried_session[2] : carried_session[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      update_hits_out <= 1'b0;
      announce_hits_out <= 1'b0;
    end else begin
      update_hits_out <= register_write && register_session == out_session_next;
      announce_hits_out <= broadcast_valid && broadcast_session == out_session_next;
    end
  end

  always_comb begin
    if (update_hits_out) begin
      sequence_number = update_value;
    end else if (announce_hits_out) begin
      sequence_number = announce_value;
    end else begin
      sequence_number = carried_value[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      carried_value[0] <= decode_snooped;
      carried_session[0] <= decode_session;
      carried_value[1] <= snooped_value[0];
      carried_session[1] <= carried_session[0];
      carried_value[2] <= snooped_value[1];
      carried_session[2] <= carried_session[1];
    end else begin
      carried_value[0] <= snooped_value[0];
      carried_value[1] <= snooped_value[1];
      carried_value[2] <= sequence_number;
    end
  end

endmodule
