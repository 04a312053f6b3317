// Candidate FIFO and credits, configuration, frame sequencer and result FIFO.
module ssbd_ctrl
  import ssbd_pkg::*;
#(
  parameter int DMRS_CORRELATORS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               fe_reset_seen,

  input  logic [47:0]        cand_data,
  input  logic               cand_valid,
  output logic               cand_credit,

  output logic [63:0]        res_data,
  output logic               res_valid,
  input  logic               res_ready,

  input  logic               ptr_valid,
  input  logic [3:0]         ptr_window,
  input  logic [9:0]         ptr_count,

  output logic               frame_start,
  output logic               frame_half,
  output cand_t              frame_cand,
  output cand_t              desc0,
  output cand_t              desc1,

  output logic               be_start,
  output logic               be_half,
  output logic               be_lost,
  output cand_t              be_cand,
  input  logic               be_done,
  input  logic [8:0]         be_nid1,
  input  logic [2:0]         be_ssb,
  input  logic [23:0]        be_sss_metric,
  input  logic [23:0]        be_dmrs_metric,
  input  logic signed [15:0] be_cfo,
  input  logic               be_new_combination,
  input  logic               be_dmrs_restart,
  input  logic [6:0]         be_occasions
);
endmodule
