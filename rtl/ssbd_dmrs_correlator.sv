// One DMRS correlator: x2 generator and the complex sum of conj(r(m)) times the tone.
module ssbd_dmrs_correlator (
  input  logic               clk,

  input  logic               load,
  input  logic [30:0]        x2_start,

  input  logic               tone_valid,
  input  logic [1:0]         x1_bits,
  input  logic signed [16:0] tone_sum,
  input  logic signed [16:0] tone_difference,

  output logic signed [24:0] sum_re,
  output logic signed [24:0] sum_im
);

  logic [30:0] x2;
  logic [1:0]  c;
  logic signed [16:0] re_term;
  logic signed [16:0] im_term;
  logic               re_negative;
  logic               im_negative;

  // GOLD SEQUENCE
  // Bit i of x2 is x2(n + i), and a tone takes c(n) and c(n + 1), so the register moves two steps.
  always_ff @(posedge clk) begin
    if (load) begin
      x2 <= x2_start;
    end else if (tone_valid) begin
      x2 <= {x2[4] ^ x2[3] ^ x2[2] ^ x2[1], x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:2]};
    end
  end

  assign c = x1_bits ^ x2[1:0];

  // CORRELATION
  // conj(r) y with r = a + j b, a = 1 - 2 c(2m), b = 1 - 2 c(2m+1), without
  // the 1/sqrt(2). With s = y_re + y_im and d = y_re - y_im this is a s - j a d
  // where a = b, and a d + j a s where a = -b.
  assign re_term = c[0] == c[1] ? tone_sum : tone_difference;
  assign im_term = c[0] == c[1] ? tone_difference : tone_sum;
  assign re_negative = c[0];
  assign im_negative = c[0] == c[1] ? !c[0] : c[0];

  always_ff @(posedge clk) begin
    if (load) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (tone_valid) begin
      sum_re <= re_negative ? sum_re - 25'(re_term) : sum_re + 25'(re_term);
      sum_im <= im_negative ? sum_im - 25'(im_term) : sum_im + 25'(im_term);
    end
  end

endmodule
