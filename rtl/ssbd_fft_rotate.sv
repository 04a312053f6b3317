// Complex twiddle multiplier with three real products, rounding and a bypass for W = 1.
module ssbd_fft_rotate #(
  parameter int WIDTH = 18,
  parameter int OUT_WIDTH = 18,
  parameter int SHIFT = 13                 // twiddle fraction plus the stage scaling
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic [2:0]                  in_tag,
  input  logic signed [WIDTH-1:0]     in_re,
  input  logic signed [WIDTH-1:0]     in_im,
  input  logic                        in_trivial,   // the sample's twiddle is W = 1

  // one cycle after the sample they belong to
  input  logic signed [13:0]          twiddle_re,
  input  logic signed [13:0]          twiddle_sum,
  input  logic signed [13:0]          twiddle_difference,

  output logic                        out_valid,
  output logic                        out_first,
  output logic [2:0]                  out_tag,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  localparam int PART_WIDTH = WIDTH + 6;
  localparam int PRODUCT_WIDTH = WIDTH + 15;
  localparam int TOTAL_WIDTH = WIDTH + 16;
  localparam logic signed [TOTAL_WIDTH-1:0] HALF = TOTAL_WIDTH'(1) <<< (SHIFT - 1);

  // FLAGS
  // A valid sample with the twiddle W = 1 takes the bypass. The operand,
  // partial product and product registers load only for the other valid
  // samples, so they hold and the multipliers stay still.
  logic       multiply;
  logic       bypass;
  logic [3:0] valid_pipe;
  logic [3:0] first_pipe;
  logic [2:0] bypass_pipe;
  logic [2:0] tag_pipe [4];

  assign multiply = in_valid && !in_trivial;
  assign bypass = in_valid && in_trivial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= 4'b0000;
      first_pipe <= 4'b0000;
      bypass_pipe <= 3'b000;
    end else begin
      valid_pipe <= {valid_pipe[2:0], in_valid};
      first_pipe <= {first_pipe[2:0], in_first};
      bypass_pipe <= {bypass_pipe[1:0], bypass};
    end
  end

  // The tag is read only with the first sample, so it moves only while a
  // first flag is in the pipe.
  always_ff @(posedge clk) begin
    if (in_first || (|first_pipe[2:0])) begin
      tag_pipe[0] <= in_tag;
      for (int i = 1; i < 4; i++) begin
        tag_pipe[i] <= tag_pipe[i-1];
      end
    end
  end

  assign out_valid = valid_pipe[3];
  assign out_first = first_pipe[3];
  assign out_tag = tag_pipe[3];

  // PRE-ADD
  logic signed [WIDTH-1:0] a;
  logic signed [WIDTH-1:0] b;
  logic signed [WIDTH:0]   a_plus_b;

  always_ff @(posedge clk) begin
    if (multiply) begin
      a <= in_re;
      b <= in_im;
      a_plus_b <= (WIDTH+1)'(in_re) + (WIDTH+1)'(in_im);
    end
  end

  // PARTIAL PRODUCTS
  // re = wr (a + b) - b (wr + wi), im = wr (a + b) + a (wi - wr). Each product
  // is split on the twiddle into two unsigned 5-bit parts and a signed high
  // part, so that each multiplier has three rows of partial products.
  logic signed [5:0]            re_low;
  logic signed [5:0]            re_mid;
  logic signed [3:0]            re_high;
  logic signed [5:0]            difference_low;
  logic signed [5:0]            difference_mid;
  logic signed [3:0]            difference_high;
  logic signed [5:0]            sum_low;
  logic signed [5:0]            sum_mid;
  logic signed [3:0]            sum_high;
  logic signed [PART_WIDTH-1:0] k1_low;
  logic signed [PART_WIDTH-1:0] k1_mid;
  logic signed [PART_WIDTH-1:0] k1_high;
  logic signed [PART_WIDTH-1:0] k2_low;
  logic signed [PART_WIDTH-1:0] k2_mid;
  logic signed [PART_WIDTH-1:0] k2_high;
  logic signed [PART_WIDTH-1:0] k3_low;
  logic signed [PART_WIDTH-1:0] k3_mid;
  logic signed [PART_WIDTH-1:0] k3_high;

  assign re_low = {1'b0, twiddle_re[4:0]};
  assign re_mid = {1'b0, twiddle_re[9:5]};
  assign re_high = twiddle_re[13:10];
  assign difference_low = {1'b0, twiddle_difference[4:0]};
  assign difference_mid = {1'b0, twiddle_difference[9:5]};
  assign difference_high = twiddle_difference[13:10];
  assign sum_low = {1'b0, twiddle_sum[4:0]};
  assign sum_mid = {1'b0, twiddle_sum[9:5]};
  assign sum_high = twiddle_sum[13:10];

  always_ff @(posedge clk) begin
    if (valid_pipe[0] && !bypass_pipe[0]) begin
      k1_low <= PART_WIDTH'(a_plus_b) * PART_WIDTH'(re_low);
      k1_mid <= PART_WIDTH'(a_plus_b) * PART_WIDTH'(re_mid);
      k1_high <= PART_WIDTH'(a_plus_b) * PART_WIDTH'(re_high);
      k2_low <= PART_WIDTH'(a) * PART_WIDTH'(difference_low);
      k2_mid <= PART_WIDTH'(a) * PART_WIDTH'(difference_mid);
      k2_high <= PART_WIDTH'(a) * PART_WIDTH'(difference_high);
      k3_low <= PART_WIDTH'(b) * PART_WIDTH'(sum_low);
      k3_mid <= PART_WIDTH'(b) * PART_WIDTH'(sum_mid);
      k3_high <= PART_WIDTH'(b) * PART_WIDTH'(sum_high);
    end
  end

  // PRODUCTS
  logic signed [PRODUCT_WIDTH-1:0] k1;
  logic signed [PRODUCT_WIDTH-1:0] k2;
  logic signed [PRODUCT_WIDTH-1:0] k3;

  always_ff @(posedge clk) begin
    if (valid_pipe[1] && !bypass_pipe[1]) begin
      k1 <= (PRODUCT_WIDTH'(k1_high) <<< 10) + (PRODUCT_WIDTH'(k1_mid) <<< 5) + PRODUCT_WIDTH'(k1_low);
      k2 <= (PRODUCT_WIDTH'(k2_high) <<< 10) + (PRODUCT_WIDTH'(k2_mid) <<< 5) + PRODUCT_WIDTH'(k2_low);
      k3 <= (PRODUCT_WIDTH'(k3_high) <<< 10) + (PRODUCT_WIDTH'(k3_mid) <<< 5) + PRODUCT_WIDTH'(k3_low);
    end
  end

  // BYPASS
  // With W = 1 the table gives wr = 4096 and wi = 0, so the product is the
  // sample times 4096 and rounds as below, bit for bit. The rounded sample
  // waits three cycles in a ring that only bypassed samples write.
  logic signed [TOTAL_WIDTH-1:0] direct_re;
  logic signed [TOTAL_WIDTH-1:0] direct_im;
  logic [1:0]                    pointer;
  logic [2*OUT_WIDTH-1:0]        bypass_word [3];
  logic [2*OUT_WIDTH-1:0]        bypass_out;

  assign direct_re = (TOTAL_WIDTH'(in_re) <<< 12) + HALF;
  assign direct_im = (TOTAL_WIDTH'(in_im) <<< 12) + HALF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else begin
      pointer <= (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_bypass
    always_ff @(posedge clk) begin
      if (bypass && pointer == 2'(i)) begin
        bypass_word[i] <= {direct_im[SHIFT +: OUT_WIDTH], direct_re[SHIFT +: OUT_WIDTH]};
      end
    end
  end

  // The word is read only for a bypassed sample, so the read multiplexer
  // stays still while the products go out.
  always_comb begin
    bypass_out = '0;
    for (int i = 0; i < 3; i++) begin
      bypass_out = bypass_out | (bypass_word[i] & {2*OUT_WIDTH{bypass_pipe[2] && pointer == 2'(i)}});
    end
  end

  // SUMS AND ROUNDING
  logic signed [TOTAL_WIDTH-1:0] total_re;
  logic signed [TOTAL_WIDTH-1:0] total_im;

  assign total_re = TOTAL_WIDTH'(k1) - TOTAL_WIDTH'(k3) + HALF;
  assign total_im = TOTAL_WIDTH'(k1) + TOTAL_WIDTH'(k2) + HALF;

  // The bypass word is zero unless a bypassed sample leaves, so the rounded
  // sum passes one AND-OR gate here instead of a multiplexer, to keep the
  // rounding path short.
  always_ff @(posedge clk) begin
    out_re <= bypass_out[0 +: OUT_WIDTH] | (total_re[SHIFT +: OUT_WIDTH] & {OUT_WIDTH{!bypass_pipe[2]}});
    out_im <= bypass_out[OUT_WIDTH +: OUT_WIDTH] | (total_im[SHIFT +: OUT_WIDTH] & {OUT_WIDTH{!bypass_pipe[2]}});
  end

  // CHECKS
  // The stage widths leave about half a bit of headroom here, so the dropped
  // high bits must always be copies of the sign.
  logic signed [OUT_WIDTH-1:0] rounded_re;
  logic signed [OUT_WIDTH-1:0] rounded_im;

  assign rounded_re = total_re[SHIFT +: OUT_WIDTH];
  assign rounded_im = total_im[SHIFT +: OUT_WIDTH];

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (valid_pipe[2] && !bypass_pipe[2]) |-> (TOTAL_WIDTH'(rounded_re) == (total_re >>> SHIFT) && TOTAL_WIDTH'(rounded_im) == (total_im >>> SHIFT)))
    else $error("ssbd_fft_rotate: rounded product overflows %0d bits", OUT_WIDTH);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bypass |-> (TOTAL_WIDTH'($signed(direct_re[SHIFT +: OUT_WIDTH])) == (direct_re >>> SHIFT)
                && TOTAL_WIDTH'($signed(direct_im[SHIFT +: OUT_WIDTH])) == (direct_im >>> SHIFT)))
    else $error("ssbd_fft_rotate: rounded bypass sample overflows %0d bits", OUT_WIDTH);

endmodule
