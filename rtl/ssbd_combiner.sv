// Cross-occasion combiner, residual-CFO tracker and back-end sequencer.
module ssbd_combiner
  import ssbd_pkg::*;
#(
  parameter int DMRS_CORRELATORS = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               be_start,
  input  logic               be_half,
  input  logic               be_lost,
  input  cand_t              be_cand,
  output logic               be_done,
  output logic [8:0]         be_nid1,
  output logic [2:0]         be_ssb,
  output logic [23:0]        be_sss_metric,
  output logic [23:0]        be_dmrs_metric,
  output logic signed [15:0] be_cfo,
  output logic               be_new_combination,
  output logic               be_dmrs_restart,
  output logic [6:0]         be_occasions,

  input  logic [1:0]         sss_ready,
  input  logic [1:0]         pbch_ready,
  output logic [1:0]         half_release,

  output logic               tb_rd_en,
  output logic               tb_rd_half,
  output logic               tb_rd_bank,
  output logic [6:0]         tb_rd_addr,
  input  logic [63:0]        tb_rd_data,

  output logic               sss_valid,
  output logic               sss_first,
  output logic               sss_last,
  output logic [1:0]         sss_pass,
  output logic [1:0]         sss_sector,
  output logic signed [20:0] sss_re,
  output logic signed [20:0] sss_im,
  input  logic               sss_done,
  input  logic [8:0]         sss_nid1,
  input  logic [23:0]        sss_metric,
  input  logic signed [15:0] sss_peak_re,
  input  logic signed [15:0] sss_peak_im,

  output logic               dmrs_start,
  output logic [9:0]         dmrs_nid,
  output logic [2:0]         dmrs_hyp_base,
  output logic [3:0]         dmrs_hyp_count,
  output logic               dmrs_first_sweep,
  output logic               dmrs_valid,
  output logic [7:0]         dmrs_index,
  output logic signed [15:0] dmrs_re,
  output logic signed [15:0] dmrs_im,
  input  logic               dmrs_done,
  input  logic [2:0]         dmrs_hyp,
  input  logic [23:0]        dmrs_metric,

  output logic               busy
);
endmodule
