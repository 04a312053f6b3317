// Unused loads of the capture unit's registers over a bench run, by the qualifiers of its register list.
module capture_counts (
  input logic clk,
  input logic unit_enable,
  input logic frame_start
);

  localparam int ROWS = 49;
  localparam int VALIDS = 3;

  localparam string NAMES [ROWS] = '{
    "u_capture.u_read.valid0",
    "u_capture.u_read.valid1",
    "u_capture.u_read.sample_valid",
    "u_capture.u_read.first1",
    "u_capture.u_read.tag1",
    "u_capture.u_read.bank1",
    "u_capture.u_read.odd1",
    "u_capture.u_read.phase_low1",
    "u_capture.u_read.phase_high1",
    "u_capture.u_read.sample_first",
    "u_capture.u_read.sample_tag",
    "u_capture.u_read.sample_re",
    "u_capture.u_read.sample_im",
    "u_capture.u_read.sample_phase",
    "u_capture.u_rotator.valid",
    "u_capture.u_rotator.first",
    "u_capture.u_rotator.coef_change4",
    "u_capture.u_rotator.sine3",
    "u_capture.u_rotator.cosine3",
    "u_capture.u_rotator.phase3",
    "u_capture.u_rotator.re3",
    "u_capture.u_rotator.im3",
    "u_capture.u_rotator.coef_re4",
    "u_capture.u_rotator.coef_im4",
    "u_capture.u_rotator.re4",
    "u_capture.u_rotator.im4",
    "u_capture.u_rotator.sample_sum5",
    "u_capture.u_rotator.coef_difference5",
    "u_capture.u_rotator.coef_sum5",
    "u_capture.u_rotator.coef_re5",
    "u_capture.u_rotator.re5",
    "u_capture.u_rotator.im5",
    "u_capture.u_rotator.k1_low6",
    "u_capture.u_rotator.k1_mid6",
    "u_capture.u_rotator.k1_high6",
    "u_capture.u_rotator.k2_low6",
    "u_capture.u_rotator.k2_mid6",
    "u_capture.u_rotator.k2_high6",
    "u_capture.u_rotator.k3_low6",
    "u_capture.u_rotator.k3_mid6",
    "u_capture.u_rotator.k3_high6",
    "u_capture.u_rotator.k1_7",
    "u_capture.u_rotator.k2_7",
    "u_capture.u_rotator.k3_7",
    "u_capture.u_rotator.sum_re8",
    "u_capture.u_rotator.sum_im8",
    "u_capture.u_rotator.out_re",
    "u_capture.u_rotator.out_im",
    "u_capture.u_rotator.out_tag"
  };
  localparam int FLOPS [ROWS] = '{1, 1, 1, 1, 3, 3, 1, 14, 14, 1, 3, 16, 16, 10, 7, 7, 1, 13, 13, 10, 16, 16, 14, 14, 16, 16, 17, 15, 15, 14, 16, 16, 22, 22, 21, 21, 21, 21, 21, 21, 21, 32, 32, 32, 20, 20, 16, 16, 3};
  localparam string VALID_NAMES [VALIDS] = '{"u_capture.u_read.valid0", "u_capture.fft_valid", "angle changes"};

  // QUALIFIERS
  logic [ROWS-1:0] qualifier;
  logic [VALIDS-1:0] valid;

  assign qualifier[0] = 1;
  assign qualifier[1] = 1;
  assign qualifier[2] = 1;
  assign qualifier[3] = u_capture.u_read.valid0;
  assign qualifier[4] = u_capture.u_read.valid0;
  assign qualifier[5] = u_capture.u_read.valid0;
  assign qualifier[6] = u_capture.u_read.valid0;
  assign qualifier[7] = u_capture.u_read.valid0;
  assign qualifier[8] = u_capture.u_read.valid0;
  assign qualifier[9] = u_capture.u_read.valid1;
  assign qualifier[10] = u_capture.u_read.valid1;
  assign qualifier[11] = u_capture.u_read.valid1;
  assign qualifier[12] = u_capture.u_read.valid1;
  assign qualifier[13] = u_capture.u_read.valid1;
  assign qualifier[14] = 1;
  assign qualifier[15] = 1;
  assign qualifier[16] = 1;
  assign qualifier[17] = u_capture.u_rotator.in_valid;
  assign qualifier[18] = u_capture.u_rotator.in_valid;
  assign qualifier[19] = u_capture.u_rotator.in_valid;
  assign qualifier[20] = u_capture.u_rotator.in_valid;
  assign qualifier[21] = u_capture.u_rotator.in_valid;
  assign qualifier[22] = u_capture.u_rotator.valid[0];
  assign qualifier[23] = u_capture.u_rotator.valid[0];
  assign qualifier[24] = u_capture.u_rotator.valid[0];
  assign qualifier[25] = u_capture.u_rotator.valid[0];
  assign qualifier[26] = u_capture.u_rotator.valid[1];
  assign qualifier[27] = u_capture.u_rotator.valid[1];
  assign qualifier[28] = u_capture.u_rotator.valid[1];
  assign qualifier[29] = u_capture.u_rotator.valid[1];
  assign qualifier[30] = u_capture.u_rotator.valid[1];
  assign qualifier[31] = u_capture.u_rotator.valid[1];
  assign qualifier[32] = u_capture.u_rotator.valid[2];
  assign qualifier[33] = u_capture.u_rotator.valid[2];
  assign qualifier[34] = u_capture.u_rotator.valid[2];
  assign qualifier[35] = u_capture.u_rotator.valid[2];
  assign qualifier[36] = u_capture.u_rotator.valid[2];
  assign qualifier[37] = u_capture.u_rotator.valid[2];
  assign qualifier[38] = u_capture.u_rotator.valid[2];
  assign qualifier[39] = u_capture.u_rotator.valid[2];
  assign qualifier[40] = u_capture.u_rotator.valid[2];
  assign qualifier[41] = u_capture.u_rotator.valid[3];
  assign qualifier[42] = u_capture.u_rotator.valid[3];
  assign qualifier[43] = u_capture.u_rotator.valid[3];
  assign qualifier[44] = u_capture.u_rotator.valid[4];
  assign qualifier[45] = u_capture.u_rotator.valid[4];
  assign qualifier[46] = u_capture.u_rotator.valid[5];
  assign qualifier[47] = u_capture.u_rotator.valid[5];
  assign qualifier[48] = u_capture.u_rotator.valid[5] && u_capture.u_rotator.first[5];

  assign valid[0] = u_capture.u_read.valid0;
  assign valid[1] = u_capture.fft_valid;
  assign valid[2] = u_capture.u_rotator.in_valid && u_capture.u_rotator.phase_change;

  // COUNTS
  longint cycles = 0;
  longint enabled = 0;
  longint frames = 0;
  longint unused [ROWS];
  longint valid_cycles [VALIDS];

  initial begin
    for (int i = 0; i < ROWS; i++) unused[i] = 0;
    for (int i = 0; i < VALIDS; i++) valid_cycles[i] = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    enabled <= enabled + longint'(unit_enable);
    frames <= frames + longint'(frame_start);
    for (int i = 0; i < ROWS; i++) begin
      unused[i] <= unused[i] + longint'(unit_enable && !qualifier[i]);
    end
    for (int i = 0; i < VALIDS; i++) begin
      valid_cycles[i] <= valid_cycles[i] + longint'(valid[i]);
    end
  end

  // REPORT
  // Shares are of every clk cycle and of the cycles with the unit's gate enabled.
  final begin
    $display("capture: %0d cycles, gate enabled in %0d (%.1f%%), %0d frames", cycles, enabled, 100.0 * enabled / cycles, frames);
    for (int i = 0; i < VALIDS; i++) begin
      $display("valid %-28s %8d cycles, %.1f%% of the frame", VALID_NAMES[i], valid_cycles[i], 100.0 * valid_cycles[i] / (frames * 1152));
    end
    $display("register\tflops\tunused loads\tof all cycles\tof enabled cycles");
    for (int i = 0; i < ROWS; i++) begin
      $display("%s\t%0d\t%0d\t%.1f%%\t%.1f%%", NAMES[i], FLOPS[i], unused[i], 100.0 * unused[i] / cycles, 100.0 * unused[i] / enabled);
    end
  end

endmodule

bind ssbd capture_counts u_capture_counts (
  .clk         (clk),
  .unit_enable (read_enable),
  .frame_start (frame_start)
);
