// Sum and difference of a Hadamard stage, as carry-select adders.
module ssbd_sss_butterfly #(
  parameter int WIDTH = 23          // width of b; a and the results are wider
) (
  input  logic signed [WIDTH:0]   a,
  input  logic signed [WIDTH-1:0] b,
  output logic signed [WIDTH+1:0] sum,
  output logic signed [WIDTH+1:0] difference
);

  // Both halves are added at once and the low carry picks the high result, so
  // the carry chain is half as long as in one adder of the full width.
  localparam int BITS = WIDTH + 2;
  localparam int LOW = BITS / 2;
  localparam int HIGH = BITS - LOW;

  logic [BITS-1:0] a_wide;
  logic [BITS-1:0] b_wide;

  assign a_wide = {a[WIDTH], a};
  assign b_wide = {{2{b[WIDTH-1]}}, b};

  // SUM
  logic [LOW:0]    sum_low;
  logic [HIGH-1:0] sum_high;
  logic [HIGH-1:0] sum_high_carry;

  assign sum_low = {1'b0, a_wide[LOW-1:0]} + {1'b0, b_wide[LOW-1:0]};
  assign sum_high = a_wide[BITS-1:LOW] + b_wide[BITS-1:LOW];
  assign sum_high_carry = a_wide[BITS-1:LOW] + b_wide[BITS-1:LOW] + 1'b1;
  assign sum = {sum_low[LOW] ? sum_high_carry : sum_high, sum_low[LOW-1:0]};

  // DIFFERENCE
  logic [LOW:0]    difference_low;
  logic [HIGH-1:0] difference_high;
  logic [HIGH-1:0] difference_high_borrow;

  assign difference_low = {1'b0, a_wide[LOW-1:0]} + {1'b0, ~b_wide[LOW-1:0]} + 1'b1;
  assign difference_high = a_wide[BITS-1:LOW] - b_wide[BITS-1:LOW];
  assign difference_high_borrow = a_wide[BITS-1:LOW] - b_wide[BITS-1:LOW] - 1'b1;
  assign difference = {difference_low[LOW] ? difference_high : difference_high_borrow, difference_low[LOW-1:0]};

endmodule
