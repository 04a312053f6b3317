// PSS channel estimate, equalization and the ping-pong tone buffer.
module ssbd_chest
  import ssbd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  cand_t              desc0,
  input  cand_t              desc1,

  input  logic               fft_valid,
  input  logic [7:0]         fft_bin,
  input  logic [2:0]         fft_tag,
  input  logic signed [17:0] fft_re,
  input  logic signed [17:0] fft_im,

  input  logic               tb_rd_en,
  input  logic               tb_rd_half,
  input  logic               tb_rd_bank,
  input  logic [6:0]         tb_rd_addr,
  output logic [63:0]        tb_rd_data,

  output logic [1:0]         sss_ready,
  output logic [1:0]         pbch_ready,
  input  logic [1:0]         half_release,

  output logic               busy
);
endmodule
