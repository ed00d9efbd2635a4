`timescale 1ns/1ps

// The kit gives the clock gate's function only for its RVT twin, which is the same cell.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule

module fourstate_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always begin
    #0.556 clk = 1'b1;
    #0.555 clk = 1'b0;
  end

  initial begin
    #3.217;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         host_in_tvalid = 1'b0;
  wire          host_in_tready;
  logic [255:0] host_in_tdata = '0;
  logic [31:0]  host_in_tkeep = '0;
  logic         host_in_tlast = 1'b0;
  logic [7:0]   host_in_tuser = '0;
  wire          host_out_tvalid;
  logic         host_out_tready = 1'b0;
  wire  [255:0] host_out_tdata;
  wire  [31:0]  host_out_tkeep;
  wire          host_out_tlast;
  wire  [15:0]  host_out_tuser;
  wire          wire_out_tvalid;
  logic         wire_out_tready = 1'b0;
  wire  [255:0] wire_out_tdata;
  wire  [31:0]  wire_out_tkeep;
  wire          wire_out_tlast;
  wire  [15:0]  wire_out_tuser;
  logic         wire_in_tvalid = 1'b0;
  wire          wire_in_tready;
  logic [255:0] wire_in_tdata = '0;
  logic [31:0]  wire_in_tkeep = '0;
  logic         wire_in_tlast = 1'b0;
  logic [7:0]   wire_in_tuser = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  cheviot_oec dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .host_in_tvalid  (host_in_tvalid),
    .host_in_tready  (host_in_tready),
    .host_in_tdata   (host_in_tdata),
    .host_in_tkeep   (host_in_tkeep),
    .host_in_tlast   (host_in_tlast),
    .host_in_tuser   (host_in_tuser),
    .host_out_tvalid (host_out_tvalid),
    .host_out_tready (host_out_tready),
    .host_out_tdata  (host_out_tdata),
    .host_out_tkeep  (host_out_tkeep),
    .host_out_tlast  (host_out_tlast),
    .host_out_tuser  (host_out_tuser),
    .wire_out_tvalid (wire_out_tvalid),
    .wire_out_tready (wire_out_tready),
    .wire_out_tdata  (wire_out_tdata),
    .wire_out_tkeep  (wire_out_tkeep),
    .wire_out_tlast  (wire_out_tlast),
    .wire_out_tuser  (wire_out_tuser),
    .wire_in_tvalid  (wire_in_tvalid),
    .wire_in_tready  (wire_in_tready),
    .wire_in_tdata   (wire_in_tdata),
    .wire_in_tkeep   (wire_in_tkeep),
    .wire_in_tlast   (wire_in_tlast),
    .wire_in_tuser   (wire_in_tuser),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CHECKS
  int errors = 0;
  longint core_cycles = 0;
  int core_edges = 0;          // clk edges since rst_n fell
  int reg_edges = 0;           // reg_clk edges since reg_rst_n fell
  bit core_checked = 0;
  bit reg_checked = 0;
  int checked_cycles = 0;
  int after_release = 0;
  bit strict_last = 0;         // TLAST judged in every cycle, not only with TVALID high
  int wire_last_unknown = 0;   // idle cycles after the reset with an unknown TLAST
  int host_last_unknown = 0;
  longint wire_last_unknown_cycle = 0;
  longint host_last_unknown_cycle = 0;

  // Icarus takes $isunknown as true in an if, so the reduction is used instead.
  function automatic bit unknown(logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic logic [255:0] kept_bytes(logic [255:0] data, logic [31:0] keep);
    logic [255:0] kept;
    for (int i = 0; i < 32; i++) kept[8*i +: 8] = keep[i] ? data[8*i +: 8] : 8'h00;
    return kept;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("FOURSTATE FAIL: %s", text);
    if (errors >= 20) begin
      $display("FOURSTATE FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    core_cycles <= core_cycles + 1;
    core_edges <= core_edges + 1;
  end

  always @(posedge reg_clk) reg_edges <= reg_edges + 1;

  // The outputs are judged mid-cycle. TVALID and TREADY are gated from the second clk edge of the
  // reset, and reg_ack is cleared at the third reg_clk edge, behind the port's synchronizer.
  always @(negedge clk) begin
    if (core_edges >= 2) core_checked = 1;
    if (core_checked) begin
      checked_cycles++;
      if (rst_n === 1'b1) after_release++;
      if (unknown({host_in_tready, wire_in_tready, host_out_tvalid, wire_out_tvalid}))
        fail($sformatf("cycle %0d: host_in_tready %b wire_in_tready %b host_out_tvalid %b wire_out_tvalid %b",
                       core_cycles, host_in_tready, wire_in_tready, host_out_tvalid, wire_out_tvalid));
      if (wire_out_tvalid === 1'b1 && unknown({wire_out_tlast, wire_out_tkeep, wire_out_tuser}))
        fail($sformatf("cycle %0d: wire_out beat with TLAST %b TKEEP %h TUSER %h", core_cycles, wire_out_tlast,
                       wire_out_tkeep, wire_out_tuser));
      if (host_out_tvalid === 1'b1 && unknown({host_out_tlast, host_out_tkeep, host_out_tuser}))
        fail($sformatf("cycle %0d: host_out beat with TLAST %b TKEEP %h TUSER %h", core_cycles, host_out_tlast,
                       host_out_tkeep, host_out_tuser));
      // Templates, sequence numbers and the order table are loaded before traffic, so every byte that a
      // host_out beat keeps is known, the restored order fields included.
      if (host_out_tvalid === 1'b1 && unknown(kept_bytes(host_out_tdata, host_out_tkeep)))
        fail($sformatf("cycle %0d: host_out data %h with TKEEP %h", core_cycles, host_out_tdata, host_out_tkeep));
      if (strict_last && rst_n === 1'b1 && unknown({wire_out_tlast, host_out_tlast}))
        fail($sformatf("cycle %0d: wire_out_tlast %b host_out_tlast %b", core_cycles, wire_out_tlast, host_out_tlast));
      if (rst_n === 1'b1 && wire_out_tvalid === 1'b0 && unknown(wire_out_tlast)) begin
        wire_last_unknown++;
        wire_last_unknown_cycle = core_cycles;
      end
      if (rst_n === 1'b1 && host_out_tvalid === 1'b0 && unknown(host_out_tlast)) begin
        host_last_unknown++;
        host_last_unknown_cycle = core_cycles;
      end
      if (scan_out !== 16'h0) fail($sformatf("cycle %0d: scan_out %h", core_cycles, scan_out));
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= 3) reg_checked = 1;
    if (reg_checked && reg_ack !== 1'b0 && reg_ack !== 1'b1) fail($sformatf("reg_ack %b at %0t", reg_ack, $realtime));
    if (reg_checked && reg_ack === 1'b1 && unknown(reg_rdata)) fail($sformatf("reg_rdata %h with reg_ack high", reg_rdata));
  end

  // REGISTER PORT
  int acks = 0;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address %h", address));
    read_data = reg_rdata;
    acks++;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  function automatic logic [31:0] field_op(int kind, int size, int exponent, int source, int destination);
    return {destination[10:0], source[10:0], 2'b00, exponent[2:0], size[1:0], kind[2:0]};
  endfunction

  function automatic logic [31:0] header_low(int length, int words);
    return {15'd0, 1'b0, 8'd0, words[3:0], length[11:0], 1'b1};
  endfunction

  // Template 1 each way, with a copy, the sequence number, the order field and a price.
  task automatic load_templates();
    logic [31:0] encode_ops[4];
    logic [31:0] decode_ops[4];
    encode_ops = '{field_op(1, 3, 0, 0, 0), field_op(3, 2, 0, 0, 8), field_op(4, 1, 0, 0, 12), field_op(2, 2, 2, 16, 16)};
    decode_ops = '{field_op(1, 2, 0, 0, 0), field_op(3, 2, 0, 4, 4), field_op(4, 1, 0, 8, 24), field_op(2, 3, 1, 12, 8)};
    reg_write(16'h3000 | (16'd1 << 2), header_low(24, 1));
    reg_write(16'h3000 | (16'd1 << 2) | 16'd1, 32'h0);
    reg_write(16'h4000 | (16'd1 << 2), header_low(32, 1));
    reg_write(16'h4000 | (16'd1 << 2) | 16'd1, 32'h0);
    for (int n = 0; n < 4; n++) reg_write(16'h1000 | (16'd1 << 5) | 16'(n), encode_ops[n]);
    for (int n = 0; n < 4; n++) reg_write(16'h2000 | (16'd1 << 5) | 16'(n), decode_ops[n]);
    for (int s = 0; s < 2; s++) begin
      reg_write(16'h5000 | 16'(s), 32'h100 * s);
      reg_write(16'h6000 | 16'(s), 32'h200 * s);
    end
  endtask

  // TRAFFIC
  int host_sent = 0;
  int wire_sent = 0;
  int wire_out_messages = 0;
  int host_out_messages = 0;
  int found_orders = 0;         // responses whose order was found in the table
  int ready_percent = 100;

  always @(posedge clk) begin
    #0.2;
    wire_out_tready = rst_n && ($urandom_range(99) < ready_percent);
    host_out_tready = rst_n && ($urandom_range(99) < ready_percent);
  end

  always @(negedge clk) begin
    if (wire_out_tvalid === 1'b1 && wire_out_tready && wire_out_tlast === 1'b1) wire_out_messages++;
    if (host_out_tvalid === 1'b1 && host_out_tready && host_out_tlast === 1'b1) begin
      host_out_messages++;
      if (host_out_tuser[10:9] === 2'b00) found_orders++;
    end
  end

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++) beat[32*i +: 32] = $urandom;
    return beat;
  endfunction

  // One message of template_id, beats long; the last beat holds last_bytes.
  task automatic send_host(int template_id, int beats, int last_bytes, int session);
    logic [255:0] beat;
    for (int j = 0; j < beats; j++) begin
      beat = random_beat();
      if (j == 0) begin
        beat[15:0] = 16'(32 * (beats - 1) + last_bytes);
        beat[31:16] = 16'(template_id);
        beat[47:32] = 16'($urandom_range(7));
        beat[159:128] = $urandom_range(1000000);
      end
      @(posedge clk);
      #0.2;
      host_in_tvalid = 1'b1;
      host_in_tdata = beat;
      host_in_tkeep = (j == beats - 1 && last_bytes < 32) ? (32'h1 << last_bytes) - 1 : 32'hFFFF_FFFF;
      host_in_tlast = (j == beats - 1);
      host_in_tuser = 8'(session);
      do @(posedge clk); while (host_in_tready !== 1'b1);
      #0.2;
      host_in_tvalid = 1'b0;
    end
    host_sent++;
  endtask

  task automatic send_wire(int template_id, int beats, int last_bytes, int session);
    logic [255:0] beat;
    for (int j = 0; j < beats; j++) begin
      beat = random_beat();
      if (j == 0) begin
        beat[15:0] = 16'(32 * (beats - 1) + last_bytes);
        beat[31:16] = 16'(template_id);
        beat[63:32] = 32'h200 * session + $urandom_range(3);
        beat[79:64] = ($urandom_range(3) == 0) ? 16'($urandom_range(1100)) : 16'($urandom_range(7));
      end
      @(posedge clk);
      #0.2;
      wire_in_tvalid = 1'b1;
      wire_in_tdata = beat;
      wire_in_tkeep = (j == beats - 1 && last_bytes < 32) ? (32'h1 << last_bytes) - 1 : 32'hFFFF_FFFF;
      wire_in_tlast = (j == beats - 1);
      wire_in_tuser = 8'(session);
      do @(posedge clk); while (wire_in_tready !== 1'b1);
      #0.2;
      wire_in_tvalid = 1'b0;
    end
    wire_sent++;
  endtask

  // RUN
  // Power-up leaves every register and RAM unknown. Both resets are held from time zero, each for
  // more than three cycles of its own clock, and released apart, off the clock edges.
  initial begin
    logic [31:0] value;
    fork
      begin
        #20000;
        fail("watchdog");
        $finish;
      end
    join_none

    strict_last = $test$plusargs("strict_last");
    #45.3 rst_n = 1'b1;
    #7.4 reg_rst_n = 1'b1;

    // Idle, then the block identity and the table clear
    repeat (200) @(posedge clk);
    reg_access(1'b0, 16'h0000, 32'h0, value);
    if (value !== 32'h4F45_4301) fail($sformatf("ID reads %h", value));
    reg_write(16'h0001, 32'h1);
    load_templates();

    // Known and unknown templates both ways, under random back-pressure. Orders use indices 0 to 7, and
    // most responses name one of them, so that lookups return inserted entries.
    ready_percent = 70;
    fork
      for (int i = 0; i < 24; i++) send_host((i % 4 == 3) ? 70 : 1, (i % 4 == 3) ? 2 : 1, (i % 4 == 3) ? 9 : 24, i % 2);
      for (int i = 0; i < 24; i++) send_wire((i % 4 == 3) ? 99 : 1, (i % 4 == 3) ? 2 : 1, (i % 4 == 3) ? 17 : 32, i % 2);
      for (int i = 0; i < 4; i++) begin
        reg_access(1'b0, 16'h0002 + 16'(i), 32'h0, value);
        if (unknown(value)) fail($sformatf("counter %0d reads %h", i, value));
      end
    join

    ready_percent = 100;
    repeat (300) @(posedge clk);
    if (wire_out_messages != host_sent || host_out_messages != wire_sent)
      fail($sformatf("%0d of %0d host messages and %0d of %0d wire messages came out", wire_out_messages, host_sent,
                     host_out_messages, wire_sent));
    if (after_release < 300) fail($sformatf("only %0d cycles checked after the reset", after_release));
    $display("fourstate: %0d core cycles checked, %0d after the reset; %0d register acknowledges; %0d and %0d messages out, %0d responses restored from the table",
             checked_cycles, after_release, acks, wire_out_messages, host_out_messages, found_orders);
    $display("fourstate: TLAST unknown while TVALID is low in %0d cycles of wire_out (last at %0d) and %0d of host_out (last at %0d)",
             wire_last_unknown, wire_last_unknown_cycle, host_last_unknown, host_last_unknown_cycle);
    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
