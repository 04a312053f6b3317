// Sample capture into the window buffer and the derotated window read.
module ssbd_capture (
  // front-end side
  input  logic               fe_clk,
  input  logic               fe_rst_n,          // synchronized, synchronous, active low
  input  logic [63:0]        smp_data,
  input  logic               smp_valid,
  input  logic               smp_window,
  output logic               smp_accept,

  // core side
  input  logic               clk,               // free-running core clock: pointer synchronizer
  input  logic               clk_read,          // gated core clock: read path and rotator
  input  logic               rst_n,             // synchronized core reset
  input  logic               fe_reset_seen,     // fe_rst_n synchronized into clk, high in reset

  output logic               ptr_valid,
  output logic [3:0]         ptr_window,
  output logic [9:0]         ptr_count,

  input  logic               frame_start,
  input  logic               frame_half,
  input  logic [8:0]         frame_timing,
  input  logic signed [13:0] frame_cfo,

  output logic               fft_valid,
  output logic               fft_first,
  output logic [2:0]         fft_tag,           // {half, symbol}
  output logic signed [15:0] fft_re,
  output logic signed [15:0] fft_im,

  output logic               busy
);
endmodule
