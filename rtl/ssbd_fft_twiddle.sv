// Twiddle word generator for one rotation between radix-2^2 stage pairs.
module ssbd_fft_twiddle #(
  parameter int SPAN = 256,                // transform size at this rotation
  parameter int DELAY = 64                 // delay of the butterfly ahead of the rotation
) (
  input  logic               clk,
  input  logic [7:0]         position,     // position counter of that butterfly
  input  logic               next_valid,   // that butterfly emits in the next cycle
  output logic signed [13:0] twiddle_re,   // wr
  output logic signed [13:0] twiddle_sum,  // wr + wi
  output logic signed [13:0] twiddle_difference,  // wi - wr
  output logic               trivial       // W = 1 for the sample now at the rotator's input
);

  localparam logic [7:0] QUARTER_MASK = 8'(SPAN / 4 - 1);
  localparam logic [7:0] FIRST_BIT = 8'(SPAN / 2);
  localparam logic [7:0] SECOND_BIT = 8'(SPAN / 4);
  localparam int STEP_SHIFT = (SPAN == 256) ? 0 : (SPAN == 64) ? 2 : 4;
  localparam int INDEX_BITS = 8 - STEP_SHIFT;   // n q is at most 3 (SPAN / 4 - 1)

  // EXPONENT
  // The word leaves three cycles after the index is formed, when its sample
  // has passed the butterfly register and the rotator's first register, so the
  // index is taken one position ahead. A restart of the counter mistimes only
  // the sample at position 0, which is never a valid output.
  logic [7:0]            element;
  logic [7:0]            n;
  logic [7:0]            product;
  logic [INDEX_BITS-1:0] index;
  logic [7:0]            exponent;

  assign element = position + 8'd1 - 8'(DELAY);
  assign n = element & QUARTER_MASK;
  assign product = (|(element & FIRST_BIT) ? n : 8'd0) + (|(element & SECOND_BIT) ? (n << 1) : 8'd0);

  always_ff @(posedge clk) begin
    index <= product[INDEX_BITS-1:0];
  end

  assign exponent = 8'(index) << STEP_SHIFT;

  // QUARTER-WAVE TABLE
  logic signed [13:0] cosine;
  logic signed [13:0] sine;
  logic signed [13:0] sum;
  logic signed [13:0] difference;
  logic signed [13:0] cosine_q;
  logic signed [13:0] sine_q;
  logic signed [13:0] sum_q;
  logic signed [13:0] difference_q;
  logic [1:0]         quadrant;

  ssbd_fft_cosine u_cosine (
    .r          (exponent[5:0]),
    .cosine     (cosine),
    .sine       (sine),
    .sum        (sum),
    .difference (difference)
  );

  // A sample with index 0 bypasses the rotator's multipliers, so the table
  // words keep the previous sample's twiddle and the multipliers see no change.
  always_ff @(posedge clk) begin
    if (next_valid && index != '0) begin
      cosine_q <= cosine;
      sine_q <= sine;
      sum_q <= sum;
      difference_q <= difference;
      quadrant <= exponent[7:6];
    end
  end

  always_ff @(posedge clk) begin
    trivial <= index == '0;
  end

  // QUADRANT
  // exp(-j 2 pi (64 q + r) / 256) = (-j)^q (C - jS)
  // These registers keep a free clock because they start the rotator's
  // latest paths. While the table registers hold, they reload the same word.
  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        twiddle_re <= cosine_q;
        twiddle_sum <= difference_q;
        twiddle_difference <= -sum_q;
      end
      2'd1: begin
        twiddle_re <= -sine_q;
        twiddle_sum <= -sum_q;
        twiddle_difference <= -difference_q;
      end
      2'd2: begin
        twiddle_re <= -cosine_q;
        twiddle_sum <= -difference_q;
        twiddle_difference <= sum_q;
      end
      default: begin
        twiddle_re <= sine_q;
        twiddle_sum <= sum_q;
        twiddle_difference <= difference_q;
      end
    endcase
  end

endmodule
