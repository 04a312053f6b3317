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

  // CANDIDATE LINK AND FIFO
  logic        head_valid;
  logic [1:0]  head_kind;
  cand_t       head_cand;
  logic        head_lost;
  logic        head_bad;
  logic        pop;
  logic [15:0] accepted_count;
  logic [15:0] overflow_count;

  ssbd_ctrl_candidates u_candidates (
    .clk            (clk),
    .rst_n          (rst_n),
    .fe_reset_seen  (fe_reset_seen),
    .cand_data      (cand_data),
    .cand_valid     (cand_valid),
    .cand_credit    (cand_credit),
    .ptr_valid      (ptr_valid),
    .ptr_window     (ptr_window),
    .head_valid     (head_valid),
    .head_kind      (head_kind),
    .head_cand      (head_cand),
    .head_lost      (head_lost),
    .head_bad       (head_bad),
    .pop            (pop),
    .accepted_count (accepted_count),
    .overflow_count (overflow_count)
  );

  // FRAME SEQUENCER
  logic [2:0]  result_count;
  logic        result_write;
  logic [63:0] result_beat0;
  logic [63:0] result_beat1;

  ssbd_ctrl_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .fe_reset_seen      (fe_reset_seen),
    .ptr_valid          (ptr_valid),
    .ptr_window         (ptr_window),
    .ptr_count          (ptr_count),
    .head_valid         (head_valid),
    .head_kind          (head_kind),
    .head_cand          (head_cand),
    .head_lost          (head_lost),
    .head_bad           (head_bad),
    .pop                (pop),
    .accepted_count     (accepted_count),
    .overflow_count     (overflow_count),
    .frame_start        (frame_start),
    .frame_half         (frame_half),
    .frame_cand         (frame_cand),
    .desc0              (desc0),
    .desc1              (desc1),
    .be_start           (be_start),
    .be_half            (be_half),
    .be_lost            (be_lost),
    .be_cand            (be_cand),
    .be_done            (be_done),
    .be_nid1            (be_nid1),
    .be_ssb             (be_ssb),
    .be_sss_metric      (be_sss_metric),
    .be_dmrs_metric     (be_dmrs_metric),
    .be_cfo             (be_cfo),
    .be_new_combination (be_new_combination),
    .be_dmrs_restart    (be_dmrs_restart),
    .be_occasions       (be_occasions),
    .result_count       (result_count),
    .result_write       (result_write),
    .result_beat0       (result_beat0),
    .result_beat1       (result_beat1)
  );

  // RESULT FIFO AND PORT
  ssbd_ctrl_results u_results (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (result_write),
    .write_beat0 (result_beat0),
    .write_beat1 (result_beat1),
    .count       (result_count),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready)
  );

endmodule
