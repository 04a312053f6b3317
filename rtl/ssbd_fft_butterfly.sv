// Radix-2 butterfly and control of one single-delay-feedback FFT stage.
module ssbd_fft_butterfly #(
  parameter int WIDTH = 16,
  parameter int DELAY = 128,
  parameter bit ROTATE = 1'b0              // second stage of a radix-2^2 pair
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic [2:0]              in_tag,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,

  // feedback line, DELAY cycles from line_in to line_out
  output logic signed [WIDTH:0]   line_in_re,
  output logic signed [WIDTH:0]   line_in_im,
  input  logic signed [WIDTH:0]   line_out_re,
  input  logic signed [WIDTH:0]   line_out_im,

  output logic                    line_read,   // the line word of the next cycle is used

  output logic [7:0]              position,
  output logic                    next_valid,  // out_valid of the next cycle
  output logic                    out_valid,
  output logic                    out_first,
  output logic [2:0]              out_tag,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  localparam logic [7:0] DELAY_BIT = 8'(DELAY);
  localparam logic [7:0] ROTATE_BIT = 8'(2 * DELAY);

  // POSITION IN THE BLOCK
  logic [7:0] count;
  logic       combine;                     // second half: add and subtract
  logic       turn;                        // last quarter: input times -j
  logic       emit_valid;

  assign position = in_first ? 8'd0 : count;
  assign combine = |(position & DELAY_BIT);
  assign turn = ROTATE && combine && |(position & ROTATE_BIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 8'd0;
    end else begin
      count <= position + 8'd1;
    end
  end

  // BUTTERFLY
  logic signed [WIDTH:0] input_re;
  logic signed [WIDTH:0] input_im;
  logic signed [WIDTH:0] sum_re;
  logic signed [WIDTH:0] sum_im;
  logic signed [WIDTH:0] difference_re;
  logic signed [WIDTH:0] difference_im;

  assign input_re = (WIDTH+1)'(in_re);
  assign input_im = (WIDTH+1)'(in_im);

  // -j (a + jb) = b - ja, so the rotation swaps the operands and the sign of the imaginary sum
  always_comb begin
    if (turn) begin
      sum_re = line_out_re + input_im;
      difference_re = line_out_re - input_im;
      sum_im = line_out_im - input_re;
      difference_im = line_out_im + input_re;
    end else begin
      sum_re = line_out_re + input_re;
      difference_re = line_out_re - input_re;
      sum_im = line_out_im + input_im;
      difference_im = line_out_im - input_im;
    end
  end

  assign line_in_re = combine ? difference_re : input_re;
  assign line_in_im = combine ? difference_im : input_im;

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      out_re <= combine ? sum_re : line_out_re;
      out_im <= combine ? sum_im : line_out_im;
    end
  end

  // BLOCK FLAGS
  // The output stream is the input stream DELAY cycles later, so the stage's
  // first output leaves when the position counter reaches DELAY. A block that
  // follows directly restarts the counter where it wraps anyway. After a gap
  // the restart ends the previous output run, whose last word left at most
  // one cycle before.
  logic       armed;
  logic       restart;
  logic [2:0] held_tag;
  logic       emit_first;
  logic [7:0] emit_index;

  assign restart = in_first && (count != 8'd0);
  assign emit_index = position - DELAY_BIT;
  assign emit_first = armed && (position == DELAY_BIT);
  assign emit_valid = emit_first || (out_valid && (emit_index != 8'd0) && !restart);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      out_first <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      armed <= in_first || (armed && !emit_first);
      out_first <= emit_first;
      out_valid <= emit_valid;
    end
  end

  assign next_valid = emit_valid;

  // LINE READ
  // The line word of the next cycle is read if the stage emits then. That is
  // emit_valid, except at position DELAY - 1, where an armed stage starts its
  // output run in the next cycle. A one-word line holds the input of the
  // cycle before.
  if (DELAY == 1) begin : g_read_input
    assign line_read = in_valid;
  end else begin : g_read_ahead
    assign line_read = (position == DELAY_BIT - 8'd1) ? armed : emit_valid;
  end

  always_ff @(posedge clk) begin
    if (in_first) begin
      held_tag <= in_tag;
    end
    if (emit_first) begin
      out_tag <= held_tag;
    end
  end

  // CHECKS
  // In the second half the line holds an input word, so the sum cannot wrap.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (emit_valid && combine) |-> (line_out_re[WIDTH] == line_out_re[WIDTH-1] && line_out_im[WIDTH] == line_out_im[WIDTH-1]))
    else $error("ssbd_fft_butterfly: line word wider than the stage input");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_first |-> in_valid)
    else $error("ssbd_fft_butterfly: first sample without valid");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_first |-> !armed)
    else $error("ssbd_fft_butterfly: block started before the previous one left");

  // A gap shorter than DELAY would restart the counter while the previous block is still leaving.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    restart |-> !(out_valid && (count != DELAY_BIT)))
    else $error("ssbd_fft_butterfly: gap between blocks shorter than the line");

endmodule
