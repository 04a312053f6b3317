// Flip-flop delay line for the short FFT feedback lines.
module ssbd_fft_delay #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] word [DEPTH];

  always_ff @(posedge clk) begin
    word[0] <= d;
    for (int i = 1; i < DEPTH; i++) begin
      word[i] <= word[i-1];
    end
  end

  assign q = word[DEPTH-1];

endmodule
