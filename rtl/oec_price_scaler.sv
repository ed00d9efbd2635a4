// Decimal price scaler: a 32-bit mantissa times ten to the power k, in two stages.
module oec_price_scaler (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] mantissa,
  input  logic [2:0]  exponent,
  input  logic [1:0]  size,
  output logic [51:0] product,
  output logic        overflow
);

  localparam int POWERS = 7;
  localparam int ROWS = 6;        // most signed digits of any power, 10^5
  localparam int WIDTH = 52;

  // POWER OF TEN TABLES
  function automatic longint ten_power(int power);
    longint value;
    value = 1;
    for (int i = 0; i < power; i++) begin
      value = value * 10;
    end
    return value;
  endfunction

  // Non-adjacent signed-digit form of 10^power: the row-th nonzero digit from the bottom,
  // as its shift and sign. The shift is -1 when the power has fewer digits.
  function automatic int digit_shift(int power, int row);
    longint value;
    int found;
    int shift;
    value = ten_power(power);
    found = 0;
    shift = -1;
    for (int b = 0; b < 24; b++) begin
      if (value % 2 != 0) begin
        if (found == row) begin
          shift = b;
        end
        found = found + 1;
        value = value - ((value % 4 == 1) ? 1 : -1);
      end
      value = value / 2;
    end
    return shift;
  endfunction

  function automatic bit digit_negative(int power, int row);
    longint value;
    int found;
    bit negative;
    value = ten_power(power);
    found = 0;
    negative = 1'b0;
    for (int b = 0; b < 24; b++) begin
      if (value % 2 != 0) begin
        if (found == row) begin
          negative = (value % 4 == 3);
        end
        found = found + 1;
        value = value - ((value % 4 == 1) ? 1 : -1);
      end
      value = value / 2;
    end
    return negative;
  endfunction

  function automatic int negative_digits(int power);
    int count;
    count = 0;
    for (int r = 0; r < ROWS; r++) begin
      if (digit_shift(power, r) >= 0 && digit_negative(power, r)) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // Largest mantissa whose product still fits the field.
  function automatic logic [31:0] field_limit(int bytes, int power);
    longint largest;
    largest = ((longint'(1) << (8 * bytes)) - 1) / ten_power(power);
    if (largest > 64'h0000_0000_FFFF_FFFF) begin
      largest = 64'h0000_0000_FFFF_FFFF;
    end
    return largest[31:0];
  endfunction

  // STAGE 1: PARTIAL PRODUCTS
  logic [POWERS-1:0] power_select;
  logic [WIDTH-1:0]  rows [ROWS];
  logic [31:0]       limit;
  logic              overflow_next;

  always_comb begin
    power_select = '0;
    if (exponent == 3'd7) begin
      power_select[0] = 1'b1;
    end else begin
      power_select[exponent] = 1'b1;
    end
  end

  // A negative digit enters as the complement of its row. The missing ones of the two's
  // complement are added in the low zero bits of row 0, whose digit is always positive.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [WIDTH-1:0] terms [POWERS];

    for (genvar k = 0; k < POWERS; k++) begin : g_power
      localparam int SHIFT = digit_shift(k, r);
      localparam bit NEGATIVE = digit_negative(k, r);
      localparam int CORRECTION = (r == 0) ? negative_digits(k) : 0;

      if (SHIFT < 0) begin : g_none
        assign terms[k] = '0;
      end else if (NEGATIVE) begin : g_negative
        assign terms[k] = power_select[k] ? ~(WIDTH'(mantissa) << SHIFT) : '0;
      end else begin : g_positive
        assign terms[k] = power_select[k] ? (WIDTH'(mantissa) << SHIFT) | WIDTH'(CORRECTION) : '0;
      end
    end

    always_comb begin
      rows[r] = '0;
      for (int k = 0; k < POWERS; k++) begin
        rows[r] = rows[r] | terms[k];
      end
    end
  end

  // Carry-save reduction, six rows to two
  logic [WIDTH-1:0] sum_a, carry_a, sum_b, carry_b;
  logic [WIDTH-1:0] sum_c, carry_c, sum_d, carry_d;

  always_comb begin
    sum_a = rows[0] ^ rows[1] ^ rows[2];
    carry_a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum_b = rows[3] ^ rows[4] ^ rows[5];
    carry_b = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;

    sum_c = sum_a ^ carry_a ^ sum_b;
    carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;

    sum_d = sum_c ^ carry_c ^ carry_b;
    carry_d = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;
  end

  // Overflow from the mantissa alone, against the largest value each field holds
  always_comb begin
    limit = 32'hFFFF_FFFF;
    for (int k = 0; k < POWERS; k++) begin
      if (power_select[k]) begin
        case (size)
          2'd0: limit = field_limit(1, k);
          2'd1: limit = field_limit(2, k);
          2'd2: limit = field_limit(4, k);
          default: limit = 32'hFFFF_FFFF;
        endcase
      end
    end
    overflow_next = mantissa > limit;
  end

  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;
  logic             partial_overflow;

  always_ff @(posedge clk) begin
    if (enable) begin
      partial_sum <= sum_d;
      partial_carry <= carry_d;
      partial_overflow <= overflow_next;
    end
  end

  // STAGE 2: FINAL ADD
  // The upper half is added for both carries from the lower half, so the carry chain is half
  // as long.
  localparam int LOW = WIDTH / 2;

  logic [LOW:0]         low_sum;
  logic [WIDTH-LOW-1:0] high_sum;
  logic [WIDTH-LOW-1:0] high_sum_carry;

  assign low_sum = (LOW + 1)'(partial_sum[LOW-1:0]) + (LOW + 1)'(partial_carry[LOW-1:0]);
  assign high_sum = partial_sum[WIDTH-1:LOW] + partial_carry[WIDTH-1:LOW];
  assign high_sum_carry = partial_sum[WIDTH-1:LOW] + partial_carry[WIDTH-1:LOW] + 1'b1;

  always_ff @(posedge clk) begin
    if (enable) begin
      product <= {low_sum[LOW] ? high_sum_carry : high_sum, low_sum[LOW-1:0]};
      overflow <= partial_overflow;
    end
  end

endmodule
