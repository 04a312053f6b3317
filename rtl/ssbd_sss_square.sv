// Pipelined square of a 28-bit signed value, four cycles.
module ssbd_sss_square (
  input  logic               clk,
  input  logic [3:0]         valid,         // bit i: the operand of step i holds a candidate
  input  logic signed [27:0] value,
  output logic        [55:0] square
);

  // MAGNITUDE
  logic [27:0] magnitude;

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      magnitude <= value[27] ? 28'(-value) : 28'(value);
    end
  end

  // PRODUCTS OF THE 10, 9 AND 9-BIT DIGITS
  logic [9:0]  digit2;
  logic [8:0]  digit1;
  logic [8:0]  digit0;
  logic [19:0] product22;
  logic [18:0] product21;
  logic [18:0] product20;
  logic [17:0] product11;
  logic [17:0] product10;
  logic [17:0] product00;

  assign digit2 = magnitude[27:18];
  assign digit1 = magnitude[17:9];
  assign digit0 = magnitude[8:0];

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      product22 <= digit2 * digit2;
      product21 <= digit2 * digit1;
      product20 <= digit2 * digit0;
      product11 <= digit1 * digit1;
      product10 <= digit1 * digit0;
      product00 <= digit0 * digit0;
    end
  end

  // PARTIAL SUMS
  // The upper sum counts in units of 2^18, the lower one in units of 1.
  logic [37:0] upper;
  logic [27:0] lower;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      upper <= {product22, 18'd0} + {9'd0, product21, 10'd0} + {18'd0, product20, 1'b0} + {20'd0, product11};
      lower <= {product10, 10'd0} + {10'd0, product00};
    end
  end

  // SUM
  always_ff @(posedge clk) begin
    if (valid[3]) begin
      square <= {upper, 18'd0} + {28'd0, lower};
    end
  end

endmodule
