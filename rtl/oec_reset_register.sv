// Reset register that gives one unit its own copy of the synchronized core reset.
module oec_reset_register (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
