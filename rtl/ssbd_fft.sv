// 256-point radix-2^2 single-delay-feedback FFT, one sample a cycle.
module ssbd_fft (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic [2:0]         in_tag,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,

  output logic               out_valid,
  output logic [7:0]         out_bin,
  output logic [2:0]         out_tag,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im,

  output logic               busy
);
endmodule
