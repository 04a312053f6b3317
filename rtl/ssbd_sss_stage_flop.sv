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

  // LINE HEAD
  logic signed [WIDTH:0] head_re;
  logic signed [WIDTH:0] head_im;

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

  // LINE WRITE AND READ
  logic signed [WIDTH:0] word_re;
  logic signed [WIDTH:0] word_im;

  assign word_re = second_half ? difference_re[WIDTH:0] : {in_re[WIDTH-1], in_re};
  assign word_im = second_half ? difference_im[WIDTH:0] : {in_im[WIDTH-1], in_im};

  if (DEPTH > 2) begin : g_ring
    // The newest word and the oldest (the head) sit in registers of their own, and the words between
    // them in a ring addressed by a one-hot slot pointer. A valid sample loads the newest word, one
    // slot and the head, so the other slots keep their clocks stopped instead of shifting.
    logic [DEPTH-3:0]      slot;
    logic signed [WIDTH:0] newest_re;
    logic signed [WIDTH:0] newest_im;
    logic signed [WIDTH:0] ring_re [DEPTH-2];
    logic signed [WIDTH:0] ring_im [DEPTH-2];
    logic signed [WIDTH:0] oldest_re;
    logic signed [WIDTH:0] oldest_im;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot <= (DEPTH-2)'(1);
      end else if (in_valid) begin
        slot <= {slot[DEPTH-4:0], slot[DEPTH-3]};
      end
    end

    for (genvar k = 0; k < DEPTH - 2; k++) begin : g_slot
      always_ff @(posedge clk) begin
        if (in_valid && slot[k]) begin
          ring_re[k] <= newest_re;
          ring_im[k] <= newest_im;
        end
      end
    end

    always_comb begin
      oldest_re = '0;
      oldest_im = '0;
      for (int k = 0; k < DEPTH - 2; k++) begin
        oldest_re = oldest_re | (slot[k] ? ring_re[k] : '0);
        oldest_im = oldest_im | (slot[k] ? ring_im[k] : '0);
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        newest_re <= word_re;
        newest_im <= word_im;
        head_re <= oldest_re;
        head_im <= oldest_im;
      end
    end
  end else begin : g_shift
    logic signed [WIDTH:0] line_re [DEPTH];
    logic signed [WIDTH:0] line_im [DEPTH];

    always_ff @(posedge clk) begin
      if (in_valid) begin
        line_re[0] <= word_re;
        line_im[0] <= word_im;
        for (int i = 1; i < DEPTH; i++) begin
          line_re[i] <= line_re[i-1];
          line_im[i] <= line_im[i-1];
        end
      end
    end

    assign head_re = line_re[DEPTH-1];
    assign head_im = line_im[DEPTH-1];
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
