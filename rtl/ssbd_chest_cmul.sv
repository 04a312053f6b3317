// Pipelined complex product a conj(b), three cycles from operands to result.
module ssbd_chest_cmul (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               valid,          // the operands are used
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [11:0] b_re,
  input  logic signed [11:0] b_im,

  output logic signed [30:0] p_re,
  output logic signed [30:0] p_im
);

  // STAGE VALIDS
  // A stage loads only for a product that is used, so the arrays hold still in symbol 0 and
  // between tones.
  logic operands_valid;
  logic partial_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operands_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      operands_valid <= valid;
      partial_valid <= operands_valid;
    end
  end

  // OPERANDS
  logic signed [17:0] a_re_q;
  logic signed [17:0] a_im_q;
  logic signed [5:0]  b_re_high;
  logic signed [5:0]  b_im_high;
  logic        [5:0]  b_re_low;
  logic        [5:0]  b_im_low;

  always_ff @(posedge clk) begin
    if (valid) begin
      a_re_q <= a_re;
      a_im_q <= a_im;
      b_re_high <= b_re[11:6];
      b_im_high <= b_im[11:6];
      b_re_low <= b_re[5:0];
      b_im_low <= b_im[5:0];
    end
  end

  // PARTIAL PRODUCTS
  // Each real product is split at bit 6 of b, so a stage holds one 18x6 multiply.
  logic signed [23:0] rr_high;
  logic signed [23:0] ii_high;
  logic signed [23:0] ir_high;
  logic signed [23:0] ri_high;
  logic signed [24:0] rr_low;
  logic signed [24:0] ii_low;
  logic signed [24:0] ir_low;
  logic signed [24:0] ri_low;

  always_ff @(posedge clk) begin
    if (operands_valid) begin
      rr_high <= a_re_q * b_re_high;
      ii_high <= a_im_q * b_im_high;
      ir_high <= a_im_q * b_re_high;
      ri_high <= a_re_q * b_im_high;
      rr_low <= a_re_q * $signed({1'b0, b_re_low});
      ii_low <= a_im_q * $signed({1'b0, b_im_low});
      ir_low <= a_im_q * $signed({1'b0, b_re_low});
      ri_low <= a_re_q * $signed({1'b0, b_im_low});
    end
  end

  // SUMS
  logic signed [30:0] high_re;
  logic signed [30:0] high_im;
  logic signed [30:0] low_re;
  logic signed [30:0] low_im;

  assign high_re = (31'(rr_high) + 31'(ii_high)) <<< 6;
  assign high_im = (31'(ir_high) - 31'(ri_high)) <<< 6;
  assign low_re = 31'(rr_low) + 31'(ii_low);
  assign low_im = 31'(ir_low) - 31'(ri_low);

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      p_re <= high_re + low_re;
      p_im <= high_im + low_im;
    end
  end

endmodule
