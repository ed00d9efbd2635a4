// Input skid buffer of one stream: port register, 64-beat RAM queue and two-entry prefetch stage.
module oec_skid_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // PORT SIDE
  input  logic         s_tvalid,
  output logic         s_tready,
  input  logic [255:0] s_tdata,
  input  logic [31:0]  s_tkeep,
  input  logic         s_tlast,
  input  logic [7:0]   s_tuser,

  // ENGINE SIDE
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [31:0]  out_keep,
  output logic         out_last,
  output logic [7:0]   out_user
);

  typedef struct packed {
    logic [7:0] user;
    logic       last;
    logic [5:0] count;                    // bytes in the beat, 1 to 32
  } side_t;

  typedef struct packed {
    side_t        side;
    logic [255:0] data;
  } beat_t;

  localparam int RAM_DEPTH = oec_pkg::MAX_BEATS;
  localparam int CAPACITY = RAM_DEPTH + 2;  // RAM queue plus prefetch entries

  function automatic logic [5:0] count_bytes(input logic [31:0] keep);
    logic [5:0] count;
    count = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (keep[i]) begin
        count = 6'(i + 1);
      end
    end
    return count;
  endfunction

  // PORT REGISTER
  logic  port_ready;
  logic  port_valid;
  logic  port_take;
  logic  port_clk;
  beat_t port_beat;

  assign s_tready = port_ready && !rst;
  assign port_take = s_tvalid && s_tready;

  // A beat offered while TREADY is low may overwrite the port register, because its content
  // always leaves the register at the next edge.
  oec_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (s_tvalid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_beat.data <= s_tdata;
    port_beat.side.user <= s_tuser;
    port_beat.side.last <= s_tlast;
    port_beat.side.count <= count_bytes(s_tkeep);
  end

  // QUEUE STATE
  logic [1:0] prefetch_valid;
  beat_t      first_entry;                // head of the queue
  beat_t      second_entry;
  logic       read_valid;                 // RAM read issued at the last edge
  side_t      read_side;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] occupancy;                  // port register, prefetch, read in flight and RAM
  side_t      side_store [RAM_DEPTH];

  logic [255:0] ram_read_data;
  beat_t        ram_beat;

  assign ram_beat.side = read_side;
  assign ram_beat.data = ram_read_data;

  // OUTPUT
  beat_t head;
  logic  take;
  logic  take_head;
  logic  bypass;

  assign head = prefetch_valid[0] ? first_entry : port_beat;
  assign out_valid = prefetch_valid[0] || port_valid;
  assign out_data = head.data;
  assign out_last = head.side.last;
  assign out_user = head.side.user;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      out_keep[i] = head.side.count > 6'(i);
    end
  end

  assign take = out_valid && out_ready;
  assign take_head = take && prefetch_valid[0];
  assign bypass = take && !prefetch_valid[0];

  // ROUTING
  logic       ram_empty;
  logic [1:0] kept;                       // prefetch entries left after this edge
  logic       port_to_prefetch;
  logic       port_to_ram;
  logic       issue_read;
  logic [1:0] filled;
  logic       load_first;
  logic       load_second;

  assign ram_empty = write_pointer == read_pointer;

  assign kept = 2'(prefetch_valid[0]) + 2'(prefetch_valid[1]) - 2'(take_head) + 2'(read_valid);

  // port beat destination
  assign port_to_prefetch = port_valid && !bypass && ram_empty && kept < 2'd2;
  assign port_to_ram = port_valid && !bypass && !port_to_prefetch;

  // read ahead
  assign issue_read = !ram_empty && kept < 2'd2;

  // prefetch loads
  assign filled = kept + 2'(port_to_prefetch);
  assign load_first = filled != 2'd0 && (!prefetch_valid[0] || take_head);
  assign load_second = filled == 2'd2 && (!prefetch_valid[1] || take_head);

  // PREFETCH STAGE
  logic  first_clk;
  logic  second_clk;
  beat_t first_source;
  beat_t second_source;
  logic  second_from_ram;

  always_comb begin
    if (prefetch_valid[1]) begin
      first_source = second_entry;
    end else if (read_valid) begin
      first_source = ram_beat;
    end else begin
      first_source = port_beat;
    end
  end

  // With the second entry empty and the head taken, a landing RAM word goes first and the port beat second.
  assign second_from_ram = read_valid && !(take_head && !prefetch_valid[1]);
  assign second_source = second_from_ram ? ram_beat : port_beat;

  oec_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  oec_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_entry <= first_source;
  end

  always_ff @(posedge second_clk) begin
    second_entry <= second_source;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready <= 1'b0;
      port_valid <= 1'b0;
      prefetch_valid <= 2'b00;
      read_valid <= 1'b0;
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      occupancy <= 7'd0;
    end else begin
      port_valid <= port_take;
      prefetch_valid[0] <= filled != 2'd0;
      prefetch_valid[1] <= filled == 2'd2;
      read_valid <= issue_read;
      occupancy <= occupancy + 7'(port_take) - 7'(take);

      // The ready flag ignores this cycle's take, so the engine's ready stays off the TREADY path.
      port_ready <= occupancy + 7'(port_take) < 7'(CAPACITY);

      if (port_to_ram) begin
        write_pointer <= write_pointer + 7'd1;
      end

      if (issue_read) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  // SIDE FIELDS BESIDE THE RAM
  for (genvar e = 0; e < RAM_DEPTH; e++) begin : g_side
    logic  side_clk;
    side_t side;

    oec_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_to_ram && write_pointer[5:0] == 6'(e)),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
      side <= port_beat.side;
    end

    assign side_store[e] = side;
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      read_side <= side_store[read_pointer[5:0]];
    end
  end

  // BEAT RAMS
  oec_sram_2p_64x64 u_ram0 (
    .clk           (clk),
    .read_enable   (issue_read),
    .read_address  (read_pointer[5:0]),
    .read_data     (ram_read_data[63:0]),
    .write_enable  (port_to_ram),
    .write_address (write_pointer[5:0]),
    .write_data    (port_beat.data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  oec_sram_2p_64x64 u_ram1 (
    .clk           (clk),
    .read_enable   (issue_read),
    .read_address  (read_pointer[5:0]),
    .read_data     (ram_read_data[127:64]),
    .write_enable  (port_to_ram),
    .write_address (write_pointer[5:0]),
    .write_data    (port_beat.data[127:64]),
    .write_mask    ({64{1'b1}})
  );

  oec_sram_2p_64x64 u_ram2 (
    .clk           (clk),
    .read_enable   (issue_read),
    .read_address  (read_pointer[5:0]),
    .read_data     (ram_read_data[191:128]),
    .write_enable  (port_to_ram),
    .write_address (write_pointer[5:0]),
    .write_data    (port_beat.data[191:128]),
    .write_mask    ({64{1'b1}})
  );

  oec_sram_2p_64x64 u_ram3 (
    .clk           (clk),
    .read_enable   (issue_read),
    .read_address  (read_pointer[5:0]),
    .read_data     (ram_read_data[255:192]),
    .write_enable  (port_to_ram),
    .write_address (write_pointer[5:0]),
    .write_data    (port_beat.data[255:192]),
    .write_mask    ({64{1'b1}})
  );

endmodule
