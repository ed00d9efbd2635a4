// One decode field operation placed against the window of its beat.
module oec_dec_field
  import oec_pkg::*;
(
  input  logic [31:0] operation,
  input  logic        entry,                  // group entry: sources from the entry's first byte
  input  logic [5:0]  beat,
  output logic        active,
  output logic        price,
  output logic        seq,
  output logic        order,
  output logic [1:0]  size,
  output logic [2:0]  exponent,
  output logic [5:0]  index,                  // window byte of the source
  output logic [5:0]  delta,                  // window byte minus output lane
  output logic [5:0]  target,                 // first output byte within the beat, low bits
  output logic        reachable,              // the field can reach a lane of the beat
  output logic        window_b,
  output logic        outside,                // source in neither window
  output logic [6:0]  source_end              // window A byte after the source
);

  localparam int TAIL = TAIL_BYTES;
  localparam int WINDOW = WINDOW_BYTES;

  field_op_t          op;
  logic signed [13:0] source;
  logic signed [13:0] last;
  logic signed [12:0] first_byte;
  logic [3:0]         source_length;
  logic               fits_a;
  logic               fits_b;
  logic [5:0]         source_low;
  logic [5:0]         offset_low;

  assign op = field_op_t'(operation);
  assign active = op.kind == OP_COPY || op.kind == OP_PRICE
                  || op.kind == OP_SEQ || op.kind == OP_ORDER;
  assign price = op.kind == OP_PRICE;
  assign seq = op.kind == OP_SEQ;
  assign order = op.kind == OP_ORDER;
  assign size = op.size;
  assign exponent = op.exponent;

  // WINDOW A COORDINATES
  always_comb begin
    source_length = price ? 4'd4 : 4'd1 << op.size;

    if (entry) begin
      source = 14'(op.src);
      first_byte = 13'(op.dst);
    end else begin
      source = 14'(op.src) + 14'(TAIL) - 14'({beat, 5'd0});
      first_byte = 13'(op.dst) - 13'({beat, 5'd0});
    end

    last = source + 14'(source_length);
    fits_a = source >= 0 && last <= 14'(WINDOW);
    fits_b = source >= 14'sd32 && last <= 14'(WINDOW + 32);
    window_b = active && !entry && !fits_a && fits_b;
    outside = active && !entry && !fits_a && !fits_b;
    source_end = last[6:0];
    target = first_byte[5:0];
    reachable = first_byte >= -13'sd7 && first_byte <= 13'sd31;
  end

  // LOW BITS
  // Window B moves the source by 32 bytes, which in six bits flips bit 5 alone, and the beat
  // offset cancels in the delta. Both are formed from the operation beside the window checks.
  always_comb begin
    if (entry) begin
      source_low = op.src[5:0];
      offset_low = op.src[5:0] - op.dst[5:0];
    end else begin
      source_low = op.src[5:0] + 6'(TAIL) - {beat[0], 5'd0};
      offset_low = op.src[5:0] + 6'(TAIL) - op.dst[5:0];
    end

    index = source_low ^ {window_b, 5'd0};
    delta = offset_low ^ {window_b, 5'd0};
  end

endmodule
