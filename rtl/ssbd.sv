// SSS and PBCH-DMRS hypothesis detector: top level.
module ssbd
  import ssbd_pkg::*;
#(
  parameter int DMRS_CORRELATORS = DMRS_CORRELATORS_DEFAULT
) (
  // WEST: front end
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_window,
  output logic        smp_accept,

  // NORTH: core clock and candidate link
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] cand_data,
  input  logic        cand_valid,
  output logic        cand_credit,

  // EAST: results
  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  // SOUTH: scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst_sync;
  logic core_rst_n;
  logic fe_rst_sync;
  logic fe_side_rst_n;
  logic fe_rst_in_core;
  logic fe_reset_seen;

  ssbd_sync u_core_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_sync)
  );

  ssbd_sync u_fe_rst_sync (
    .clk (fe_clk),
    .d   (fe_rst_n),
    .q   (fe_rst_sync)
  );

  ssbd_sync u_fe_rst_core_sync (
    .clk (clk),
    .d   (fe_rst_n),
    .q   (fe_rst_in_core)
  );

  assign core_rst_n = core_rst_sync;
  assign fe_side_rst_n = fe_rst_sync;
  assign fe_reset_seen = ~fe_rst_in_core;

  // UNIT INTERCONNECT
  logic               ptr_valid;
  logic [3:0]         ptr_window;
  logic [9:0]         ptr_count;

  logic               frame_start;
  logic               frame_half;
  cand_t              frame_cand;
  cand_t              desc0;
  cand_t              desc1;

  logic               fft_in_valid;
  logic               fft_in_first;
  logic [2:0]         fft_in_tag;
  logic signed [15:0] fft_in_re;
  logic signed [15:0] fft_in_im;

  logic               fft_out_valid;
  logic [7:0]         fft_out_bin;
  logic [2:0]         fft_out_tag;
  logic signed [17:0] fft_out_re;
  logic signed [17:0] fft_out_im;

  logic               tb_rd_en;
  logic               tb_rd_half;
  logic               tb_rd_bank;
  logic [6:0]         tb_rd_addr;
  logic [63:0]        tb_rd_data;
  logic [1:0]         sss_ready;
  logic [1:0]         pbch_ready;
  logic [1:0]         half_release;

  logic               be_start;
  logic               be_half;
  logic               be_lost;
  cand_t              be_cand;
  logic               be_done;
  logic [8:0]         be_nid1;
  logic [2:0]         be_ssb;
  logic [23:0]        be_sss_metric;
  logic [23:0]        be_dmrs_metric;
  logic signed [15:0] be_cfo;
  logic               be_new_combination;
  logic               be_dmrs_restart;
  logic [6:0]         be_occasions;

  logic               sss_valid;
  logic               sss_first;
  logic               sss_last;
  logic [1:0]         sss_pass;
  logic [1:0]         sss_sector;
  logic signed [20:0] sss_re;
  logic signed [20:0] sss_im;
  logic               sss_done;
  logic [8:0]         sss_nid1;
  logic [23:0]        sss_metric;
  logic signed [15:0] sss_peak_re;
  logic signed [15:0] sss_peak_im;

  logic               dmrs_start;
  logic [9:0]         dmrs_nid;
  logic [2:0]         dmrs_hyp_base;
  logic [3:0]         dmrs_hyp_count;
  logic               dmrs_first_sweep;
  logic               dmrs_valid;
  logic [7:0]         dmrs_index;
  logic signed [15:0] dmrs_re;
  logic signed [15:0] dmrs_im;
  logic               dmrs_done;
  logic [2:0]         dmrs_hyp;
  logic [23:0]        dmrs_metric;

  logic               capture_busy;
  logic               fft_busy;
  logic               chest_busy;
  logic               combiner_busy;
  logic               sss_busy;
  logic               dmrs_busy;

  // CLOCK GATES
  // Reset holds every gate open, so gated registers see edges while the synchronous reset is asserted.
  logic clk_read;
  logic clk_fft;
  logic clk_chest;
  logic clk_combiner;
  logic clk_sss;
  logic clk_dmrs;

  logic read_enable;
  logic fft_enable;
  logic chest_enable;
  logic combiner_enable;
  logic sss_enable;
  logic dmrs_enable;

  assign read_enable = capture_busy | frame_start | ~core_rst_n;
  assign fft_enable = fft_busy | fft_in_valid | ~core_rst_n;
  assign chest_enable = chest_busy | fft_out_valid | combiner_busy | (|half_release) | ~core_rst_n;
  assign combiner_enable = combiner_busy | be_start | ~core_rst_n;
  assign sss_enable = sss_busy | sss_valid | ~core_rst_n;
  assign dmrs_enable = dmrs_busy | dmrs_start | dmrs_valid | ~core_rst_n;

  ssbd_icg u_cg_read (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gclk        (clk_read)
  );

  ssbd_icg u_cg_fft (
    .clk         (clk),
    .enable      (fft_enable),
    .test_enable (scan_en),
    .gclk        (clk_fft)
  );

  ssbd_icg u_cg_chest (
    .clk         (clk),
    .enable      (chest_enable),
    .test_enable (scan_en),
    .gclk        (clk_chest)
  );

  ssbd_icg u_cg_combiner (
    .clk         (clk),
    .enable      (combiner_enable),
    .test_enable (scan_en),
    .gclk        (clk_combiner)
  );

  ssbd_icg u_cg_sss (
    .clk         (clk),
    .enable      (sss_enable),
    .test_enable (scan_en),
    .gclk        (clk_sss)
  );

  ssbd_icg u_cg_dmrs (
    .clk         (clk),
    .enable      (dmrs_enable),
    .test_enable (scan_en),
    .gclk        (clk_dmrs)
  );

  // CAPTURE AND DEROTATION
  ssbd_capture u_capture (
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_side_rst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_window    (smp_window),
    .smp_accept    (smp_accept),
    .clk           (clk),
    .clk_read      (clk_read),
    .rst_n         (core_rst_n),
    .fe_reset_seen (fe_reset_seen),
    .ptr_valid     (ptr_valid),
    .ptr_window    (ptr_window),
    .ptr_count     (ptr_count),
    .frame_start   (frame_start),
    .frame_half    (frame_half),
    .frame_timing  (frame_cand.timing),
    .frame_cfo     (frame_cand.cfo),
    .fft_valid     (fft_in_valid),
    .fft_first     (fft_in_first),
    .fft_tag       (fft_in_tag),
    .fft_re        (fft_in_re),
    .fft_im        (fft_in_im),
    .busy          (capture_busy)
  );

  // FFT
  ssbd_fft u_fft (
    .clk       (clk_fft),
    .rst_n     (core_rst_n),
    .in_valid  (fft_in_valid),
    .in_first  (fft_in_first),
    .in_tag    (fft_in_tag),
    .in_re     (fft_in_re),
    .in_im     (fft_in_im),
    .out_valid (fft_out_valid),
    .out_bin   (fft_out_bin),
    .out_tag   (fft_out_tag),
    .out_re    (fft_out_re),
    .out_im    (fft_out_im),
    .busy      (fft_busy)
  );

  // CHANNEL ESTIMATE, EQUALIZER, TONE BUFFER
  ssbd_chest u_chest (
    .clk          (clk_chest),
    .rst_n        (core_rst_n),
    .desc0        (desc0),
    .desc1        (desc1),
    .fft_valid    (fft_out_valid),
    .fft_bin      (fft_out_bin),
    .fft_tag      (fft_out_tag),
    .fft_re       (fft_out_re),
    .fft_im       (fft_out_im),
    .tb_rd_en     (tb_rd_en),
    .tb_rd_half   (tb_rd_half),
    .tb_rd_bank   (tb_rd_bank),
    .tb_rd_addr   (tb_rd_addr),
    .tb_rd_data   (tb_rd_data),
    .sss_ready    (sss_ready),
    .pbch_ready   (pbch_ready),
    .half_release (half_release),
    .busy         (chest_busy)
  );

  // COMBINER AND BACK END
  ssbd_combiner #(
    .DMRS_CORRELATORS (DMRS_CORRELATORS)
  ) u_combiner (
    .clk                (clk_combiner),
    .rst_n              (core_rst_n),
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
    .sss_ready          (sss_ready),
    .pbch_ready         (pbch_ready),
    .half_release       (half_release),
    .tb_rd_en           (tb_rd_en),
    .tb_rd_half         (tb_rd_half),
    .tb_rd_bank         (tb_rd_bank),
    .tb_rd_addr         (tb_rd_addr),
    .tb_rd_data         (tb_rd_data),
    .sss_valid          (sss_valid),
    .sss_first          (sss_first),
    .sss_last           (sss_last),
    .sss_pass           (sss_pass),
    .sss_sector         (sss_sector),
    .sss_re             (sss_re),
    .sss_im             (sss_im),
    .sss_done           (sss_done),
    .sss_nid1           (sss_nid1),
    .sss_metric         (sss_metric),
    .sss_peak_re        (sss_peak_re),
    .sss_peak_im        (sss_peak_im),
    .dmrs_start         (dmrs_start),
    .dmrs_nid           (dmrs_nid),
    .dmrs_hyp_base      (dmrs_hyp_base),
    .dmrs_hyp_count     (dmrs_hyp_count),
    .dmrs_first_sweep   (dmrs_first_sweep),
    .dmrs_valid         (dmrs_valid),
    .dmrs_index         (dmrs_index),
    .dmrs_re            (dmrs_re),
    .dmrs_im            (dmrs_im),
    .dmrs_done          (dmrs_done),
    .dmrs_hyp           (dmrs_hyp),
    .dmrs_metric        (dmrs_metric),
    .busy               (combiner_busy)
  );

  // SSS DETECTOR
  ssbd_sss u_sss (
    .clk         (clk_sss),
    .rst_n       (core_rst_n),
    .sss_valid   (sss_valid),
    .sss_first   (sss_first),
    .sss_last    (sss_last),
    .sss_pass    (sss_pass),
    .sss_sector  (sss_sector),
    .sss_re      (sss_re),
    .sss_im      (sss_im),
    .sss_done    (sss_done),
    .sss_nid1    (sss_nid1),
    .sss_metric  (sss_metric),
    .sss_peak_re (sss_peak_re),
    .sss_peak_im (sss_peak_im),
    .busy        (sss_busy)
  );

  // DMRS TESTER
  ssbd_dmrs #(
    .CORRELATORS (DMRS_CORRELATORS)
  ) u_dmrs (
    .clk              (clk_dmrs),
    .rst_n            (core_rst_n),
    .dmrs_start       (dmrs_start),
    .dmrs_nid         (dmrs_nid),
    .dmrs_hyp_base    (dmrs_hyp_base),
    .dmrs_hyp_count   (dmrs_hyp_count),
    .dmrs_first_sweep (dmrs_first_sweep),
    .dmrs_valid       (dmrs_valid),
    .dmrs_index       (dmrs_index),
    .dmrs_re          (dmrs_re),
    .dmrs_im          (dmrs_im),
    .dmrs_done        (dmrs_done),
    .dmrs_hyp         (dmrs_hyp),
    .dmrs_metric      (dmrs_metric),
    .busy             (dmrs_busy)
  );

  // CONTROL
  ssbd_ctrl #(
    .DMRS_CORRELATORS (DMRS_CORRELATORS)
  ) u_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .fe_reset_seen      (fe_reset_seen),
    .cand_data          (cand_data),
    .cand_valid         (cand_valid),
    .cand_credit        (cand_credit),
    .res_data           (res_data),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .ptr_valid          (ptr_valid),
    .ptr_window         (ptr_window),
    .ptr_count          (ptr_count),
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
    .be_occasions       (be_occasions)
  );

  // SCAN
  // The chains are stitched in the layout; until then the outputs are held low.
  assign scan_out = 8'b0;

endmodule
