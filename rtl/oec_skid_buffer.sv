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
  // Every beat of the port register is written to the RAM. The read pointer stops at the oldest
  // beat that has not left the RAM queue, and skips a beat that went straight to the prefetch
  // stage or the engine, so such a beat is never read back.
  logic [1:0] prefetch_count;
  logic       prefetch_head;              // entry that holds the oldest prefetched beat
  logic       read_valid;                 // RAM read counted at the last edge
  side_t      read_side;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] occupancy;                  // port register, prefetch, read in flight and RAM
  logic [6:0] occupancy_left;             // after the engine's take
  side_t      side_store [RAM_DEPTH];
  beat_t      entry [2];

  logic         ram_empty;
  logic [255:0] ram_read_data;
  beat_t        ram_beat;

  assign ram_empty = write_pointer == read_pointer;
  assign ram_beat.side = read_side;
  assign ram_beat.data = ram_read_data;

  // OUTPUT
  beat_t head;
  logic  prefetch_valid;
  logic  take;
  logic  take_head;
  logic  bypass;

  assign prefetch_valid = prefetch_count != 2'd0;
  assign head = prefetch_valid ? entry[prefetch_head] : port_beat;
  assign out_valid = prefetch_valid || port_valid;
  assign out_data = head.data;
  assign out_last = head.side.last;
  assign out_user = head.side.user;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      out_keep[i] = head.side.count > 6'(i);
    end
  end

  assign take = out_valid && out_ready;
  assign take_head = take && prefetch_valid;
  assign bypass = take && !prefetch_valid;

  // ROUTING
  // Only the counts, the read pointer and the prefetch loads depend on the engine's ready.
  logic [1:0] kept;                       // prefetch entries left after this edge, landing read included
  logic       direct;                     // port beat leaves the RAM queue at once
  logic       port_to_prefetch;
  logic       issue_read;
  logic       tail;
  logic [1:0] load;

  assign kept = prefetch_count - 2'(take_head) + 2'(read_valid);
  assign occupancy_left = occupancy - 7'(take);
  assign direct = port_valid && ram_empty && kept < 2'd2;
  assign port_to_prefetch = direct && !bypass;
  assign issue_read = !ram_empty && kept < 2'd2;

  // A landing RAM beat is older than the port beat, so it takes the first free entry.
  assign tail = prefetch_head ^ prefetch_count[0];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      if (tail == e[0]) begin
        load[e] = read_valid || port_to_prefetch;
      end else begin
        load[e] = read_valid && port_to_prefetch;
      end
    end
  end

  // PREFETCH STAGE
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic  entry_clk;
    beat_t entry_beat;

    oec_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat <= (read_valid && tail == e[0]) ? ram_beat : port_beat;
    end

    assign entry[e] = entry_beat;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready <= 1'b0;
      port_valid <= 1'b0;
      prefetch_count <= 2'd0;
      prefetch_head <= 1'b0;
      read_valid <= 1'b0;
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      occupancy <= 7'd0;
    end else begin
      port_valid <= port_take;
      prefetch_count <= kept + 2'(port_to_prefetch);
      prefetch_head <= prefetch_head ^ take_head;
      read_valid <= issue_read;

      // The port's take arrives late, so it only picks between sums formed beside it. The ready
      // flag ignores this cycle's take, so the engine's ready stays off the TREADY path.
      if (port_take) begin
        occupancy <= occupancy_left + 7'd1;
        port_ready <= occupancy < 7'(CAPACITY - 1);
      end else begin
        occupancy <= occupancy_left;
        port_ready <= occupancy < 7'(CAPACITY);
      end

      if (port_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end

      if (issue_read || direct) begin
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
      .enable      (port_valid && write_pointer[5:0] == 6'(e)),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
      side <= port_beat.side;
    end

    assign side_store[e] = side;
  end

  // The RAM and the side fields are read at the read pointer whenever the queue holds a beat, and
  // the engine's ready only decides whether that read is counted.
  always_ff @(posedge clk) begin
    if (!ram_empty) begin
      read_side <= side_store[read_pointer[5:0]];
    end
  end

  // BEAT RAMS
  oec_sram_2p_64x64 u_ram0 (
    .clk           (clk),
    .read_enable   (!ram_empty),
    .read_address  (read_pointer[5:0]),
    .read_data     (ram_read_data[63:0]),
    .write_enable  (port_valid),
    .write_address (write_pointer[5:0]),
    .write_data    (port_beat.data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  oec_sram_2p_64x64 u_ram1 (
    .clk           (clk),
    .read_enable   (!ram_empty),
    .read_address  (read_pointer[5:0]),
    .read_data     (ram_read_data[127:64]),
    .write_enable  (port_valid),
    .write_address (write_pointer[5:0]),
    .write_data    (port_beat.data[127:64]),
    .write_mask    ({64{1'b1}})
  );

  oec_sram_2p_64x64 u_ram2 (
    .clk           (clk),
    .read_enable   (!ram_empty),
    .read_address  (read_pointer[5:0]),
    .read_data     (ram_read_data[191:128]),
    .write_enable  (port_valid),
    .write_address (write_pointer[5:0]),
    .write_data    (port_beat.data[191:128]),
    .write_mask    ({64{1'b1}})
  );

  oec_sram_2p_64x64 u_ram3 (
    .clk           (clk),
    .read_enable   (!ram_empty),
    .read_address  (read_pointer[5:0]),
    .read_data     (ram_read_data[255:192]),
    .write_enable  (port_valid),
    .write_address (write_pointer[5:0]),
    .write_data    (port_beat.data[255:192]),
    .write_mask    ({64{1'b1}})
  );

endmodule
