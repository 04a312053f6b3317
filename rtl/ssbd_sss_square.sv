// Pipelined square of a 28-bit signed value, three cycles.
module ssbd_sss_square (
  input  logic               clk,
  input  logic signed [27:0] value,
  output logic        [55:0] square
);

  // MAGNITUDE
  logic [27:0] magnitude;

  always_ff @(posedge clk) begin
    magnitude <= value[27] ? 28'(-value) : 28'(value);
  end

  // PARTIAL PRODUCTS OF THE 14-BIT HALVES
  logic [13:0] high;
  logic [13:0] low;
  logic [27:0] high_high;
  logic [27:0] high_low;
  logic [27:0] low_low;

  assign high = magnitude[27:14];
  assign low = magnitude[13:0];

  always_ff @(posedge clk) begin
    high_high <= high * high;
    high_low <= high * low;
    low_low <= low * low;
  end

  // SUM
  always_ff @(posedge clk) begin
    square <= {high_high, 28'd0} + {13'd0, high_low, 15'd0} + {28'd0, low_low};
  end

endmodule
