// SSS detector: x0 despreading, streaming 128-point Hadamard transform and peak search.
module ssbd_sss (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               sss_valid,
  input  logic               sss_first,
  input  logic               sss_last,
  input  logic [1:0]         sss_pass,
  input  logic [1:0]         sss_sector,
  input  logic signed [20:0] sss_re,
  input  logic signed [20:0] sss_im,

  output logic               sss_done,
  output logic [8:0]         sss_nid1,
  output logic [23:0]        sss_metric,
  output logic signed [15:0] sss_peak_re,
  output logic signed [15:0] sss_peak_im,

  output logic               busy
);
endmodule
