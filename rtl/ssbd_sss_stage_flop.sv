// Streaming Hadamard stage with its delay-feedback line in flip-flops.
module ssbd_sss_stage_flop #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 23          // input width, the output is one bit wider
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic                    in_start,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,

  output logic                    out_valid,
  output logic                    out_start,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  localparam int POS_BITS = $clog2(DEPTH) + 1;

  // POSITION IN THE BLOCK OF 2 x DEPTH
  logic [POS_BITS-1:0] count;
  logic [POS_BITS-1:0] position;
  logic                second_half;

  assign position = in_start ? '0 : count;
  assign second_half = position[POS_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (in_valid) begin
      count <= position + 1'b1;
    end
  end

  // LINE
  logic signed [WIDTH:0] line_re [DEPTH];
  logic signed [WIDTH:0] line_im [DEPTH];
  logic signed [WIDTH:0] head_re;
  logic signed [WIDTH:0] head_im;

  assign head_re = line_re[DEPTH-1];
  assign head_im = line_im[DEPTH-1];

  // BUTTERFLY
  logic signed [WIDTH+1:0] sum_re;
  logic signed [WIDTH+1:0] sum_im;
  logic signed [WIDTH+1:0] difference_re;
  logic signed [WIDTH+1:0] difference_im;

  ssbd_sss_butterfly #(.WIDTH(WIDTH)) u_butterfly_re (
    .a          (head_re),
    .b          (in_re),
    .sum        (sum_re),
    .difference (difference_re)
  );

  ssbd_sss_butterfly #(.WIDTH(WIDTH)) u_butterfly_im (
    .a          (head_im),
    .b          (in_im),
    .sum        (sum_im),
    .difference (difference_im)
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      line_re[0] <= second_half ? difference_re[WIDTH:0] : {in_re[WIDTH-1], in_re};
      line_im[0] <= second_half ? difference_im[WIDTH:0] : {in_im[WIDTH-1], in_im};
      for (int i = 1; i < DEPTH; i++) begin
        line_re[i] <= line_re[i-1];
        line_im[i] <= line_im[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    out_re <= second_half ? sum_re[WIDTH:0] : head_re;
    out_im <= second_half ? sum_im[WIDTH:0] : head_im;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_start <= in_valid && in_start;
    end
  end

  // NO WRAP
  // In the second half the head holds an input of this block, so it fits the
  // input width, and the sum and difference must fit one bit more.
  a_head_fits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_valid && second_half && !$isunknown({head_re, head_im})
    |-> head_re[WIDTH] == head_re[WIDTH-1] && head_im[WIDTH] == head_im[WIDTH-1]);

  a_no_wrap: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_valid && second_half && !$isunknown({sum_re, sum_im, difference_re, difference_im})
    |-> sum_re[WIDTH+1] == sum_re[WIDTH] && sum_im[WIDTH+1] == sum_im[WIDTH]
        && difference_re[WIDTH+1] == difference_re[WIDTH] && difference_im[WIDTH+1] == difference_im[WIDTH]);

endmodule
