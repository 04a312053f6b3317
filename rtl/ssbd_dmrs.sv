// PBCH-DMRS tester: one Gold-sequence correlator for each SSB-index hypothesis.
module ssbd_dmrs #(
  parameter int CORRELATORS = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               dmrs_start,
  input  logic [9:0]         dmrs_nid,
  input  logic [2:0]         dmrs_hyp_base,
  input  logic [3:0]         dmrs_hyp_count,
  input  logic               dmrs_first_sweep,
  input  logic               dmrs_valid,
  input  logic [7:0]         dmrs_index,
  input  logic signed [15:0] dmrs_re,
  input  logic signed [15:0] dmrs_im,

  output logic               dmrs_done,
  output logic [2:0]         dmrs_hyp,
  output logic [23:0]        dmrs_metric,

  output logic               busy
);
endmodule
