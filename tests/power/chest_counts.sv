// Unused loads of the chest unit's registers over a bench run, by the qualifiers of its register list.
module chest_counts (
  input logic clk,
  input logic unit_enable,
  input logic frame_start
);

  localparam int ROWS = 60;
  localparam int VALIDS = 6;

  localparam string NAMES [ROWS] = '{
    "u_chest.in_valid",
    "u_chest.in_bin",
    "u_chest.in_tag",
    "u_chest.in_re",
    "u_chest.in_im",
    "u_chest.pss_valid",
    "u_chest.pss_first",
    "u_chest.pss_last",
    "u_chest.pss_band",
    "u_chest.pss_re",
    "u_chest.pss_im",
    "u_chest.pss_new",
    "u_chest.pss_detect",
    "u_chest.eq_valid",
    "u_chest.eq_tone",
    "u_chest.eq_band",
    "u_chest.eq_re",
    "u_chest.eq_im",
    "u_chest.u_cmul.operands_valid",
    "u_chest.u_cmul.partial_valid",
    "u_chest.u_cmul.a_re_q",
    "u_chest.u_cmul.a_im_q",
    "u_chest.u_cmul.b_re_high",
    "u_chest.u_cmul.b_im_high",
    "u_chest.u_cmul.b_re_low",
    "u_chest.u_cmul.b_im_low",
    "u_chest.u_cmul.rr_high",
    "u_chest.u_cmul.ii_high",
    "u_chest.u_cmul.ir_high",
    "u_chest.u_cmul.ri_high",
    "u_chest.u_cmul.rr_low",
    "u_chest.u_cmul.ii_low",
    "u_chest.u_cmul.ir_low",
    "u_chest.u_cmul.ri_low",
    "u_chest.u_cmul.p_re",
    "u_chest.u_cmul.p_im",
    "u_chest.product_valid",
    "u_chest.product_tone[0]",
    "u_chest.product_tone[1]",
    "u_chest.product_tone[2]",
    "u_chest.shift_valid",
    "u_chest.shift_tone",
    "u_chest.halves_re",
    "u_chest.halves_im",
    "u_chest.out_valid",
    "u_chest.out_tone",
    "u_chest.out_sss",
    "u_chest.out_pbch",
    "u_chest.write_a",
    "u_chest.write_b",
    "u_chest.last_sss",
    "u_chest.last_pbch",
    "u_chest.read_pending",
    "u_chest.open_count",
    "u_chest.u_estimate.tag[0]",
    "u_chest.u_estimate.tag[1]",
    "u_chest.u_estimate.tag[2]",
    "u_chest.u_estimate.destination[0]",
    "u_chest.u_estimate.destination[1]",
    "u_chest.u_estimate.destination[2]"
  };
  localparam int FLOPS [ROWS] = '{1, 8, 3, 18, 18, 1, 1, 1, 4, 19, 19, 1, 1, 1, 13, 5, 18, 18, 1, 1, 18, 18, 6, 6, 6, 6, 24, 24, 24, 24, 25, 25, 25, 25, 31, 31, 3, 13, 13, 13, 1, 13, 32, 32, 1, 11, 32, 16, 1, 1, 1, 1, 1, 2, 2, 2, 2, 5, 5, 5};
  localparam string VALID_NAMES [VALIDS] = '{"u_chest.fft_valid", "PSS tones", "tones of symbols 1 to 3", "SSS and PBCH tones", "multiplier requests", "estimate running"};

  // QUALIFIERS
  logic [ROWS-1:0] qualifier;
  logic [VALIDS-1:0] valid;

  assign qualifier[0] = 1;
  assign qualifier[1] = u_chest.fft_valid;
  assign qualifier[2] = u_chest.fft_valid;
  assign qualifier[3] = u_chest.fft_valid && (u_chest.fft_tag[1:0] == 2'd0 ? (u_chest.fft_bin + 8'd120 >= 8'd56 && u_chest.fft_bin + 8'd120 <= 8'd182) : (u_chest.fft_bin + 8'd120 < 8'd240 && (u_chest.fft_tag[1:0] != 2'd2 || u_chest.fft_bin + 8'd120 < 8'd48 || u_chest.fft_bin + 8'd120 >= 8'd56 && u_chest.fft_bin + 8'd120 <= 8'd182 || u_chest.fft_bin + 8'd120 >= 8'd192)));
  assign qualifier[4] = u_chest.fft_valid && (u_chest.fft_tag[1:0] == 2'd0 ? (u_chest.fft_bin + 8'd120 >= 8'd56 && u_chest.fft_bin + 8'd120 <= 8'd182) : (u_chest.fft_bin + 8'd120 < 8'd240 && (u_chest.fft_tag[1:0] != 2'd2 || u_chest.fft_bin + 8'd120 < 8'd48 || u_chest.fft_bin + 8'd120 >= 8'd56 && u_chest.fft_bin + 8'd120 <= 8'd182 || u_chest.fft_bin + 8'd120 >= 8'd192)));
  assign qualifier[5] = 1;
  assign qualifier[6] = u_chest.in_valid && u_chest.is_pss;
  assign qualifier[7] = u_chest.in_valid && u_chest.is_pss;
  assign qualifier[8] = u_chest.in_valid && u_chest.is_pss;
  assign qualifier[9] = u_chest.in_valid && u_chest.is_pss;
  assign qualifier[10] = u_chest.in_valid && u_chest.is_pss;
  assign qualifier[11] = u_chest.in_valid && u_chest.is_pss;
  assign qualifier[12] = u_chest.in_valid && u_chest.is_pss;
  assign qualifier[13] = 1;
  assign qualifier[14] = u_chest.in_valid && u_chest.symbol != 2'd0;
  assign qualifier[15] = u_chest.in_valid && (u_chest.is_sss || u_chest.is_pbch);
  assign qualifier[16] = u_chest.in_valid && (u_chest.is_sss || u_chest.is_pbch);
  assign qualifier[17] = u_chest.in_valid && (u_chest.is_sss || u_chest.is_pbch);
  assign qualifier[18] = 1;
  assign qualifier[19] = 1;
  assign qualifier[20] = u_chest.est_request || (u_chest.eq_valid && u_chest.eq_tone.use_tone);
  assign qualifier[21] = u_chest.est_request || (u_chest.eq_valid && u_chest.eq_tone.use_tone);
  assign qualifier[22] = u_chest.est_request || (u_chest.eq_valid && u_chest.eq_tone.use_tone);
  assign qualifier[23] = u_chest.est_request || (u_chest.eq_valid && u_chest.eq_tone.use_tone);
  assign qualifier[24] = u_chest.est_request || (u_chest.eq_valid && u_chest.eq_tone.use_tone);
  assign qualifier[25] = u_chest.est_request || (u_chest.eq_valid && u_chest.eq_tone.use_tone);
  assign qualifier[26] = u_chest.u_estimate.tag[0] != 2'd0 || (u_chest.product_valid[0] && u_chest.product_tone[0].use_tone);
  assign qualifier[27] = u_chest.u_estimate.tag[0] != 2'd0 || (u_chest.product_valid[0] && u_chest.product_tone[0].use_tone);
  assign qualifier[28] = u_chest.u_estimate.tag[0] != 2'd0 || (u_chest.product_valid[0] && u_chest.product_tone[0].use_tone);
  assign qualifier[29] = u_chest.u_estimate.tag[0] != 2'd0 || (u_chest.product_valid[0] && u_chest.product_tone[0].use_tone);
  assign qualifier[30] = u_chest.u_estimate.tag[0] != 2'd0 || (u_chest.product_valid[0] && u_chest.product_tone[0].use_tone);
  assign qualifier[31] = u_chest.u_estimate.tag[0] != 2'd0 || (u_chest.product_valid[0] && u_chest.product_tone[0].use_tone);
  assign qualifier[32] = u_chest.u_estimate.tag[0] != 2'd0 || (u_chest.product_valid[0] && u_chest.product_tone[0].use_tone);
  assign qualifier[33] = u_chest.u_estimate.tag[0] != 2'd0 || (u_chest.product_valid[0] && u_chest.product_tone[0].use_tone);
  assign qualifier[34] = u_chest.u_estimate.tag[1] != 2'd0 || (u_chest.product_valid[1] && u_chest.product_tone[1].use_tone);
  assign qualifier[35] = u_chest.u_estimate.tag[1] != 2'd0 || (u_chest.product_valid[1] && u_chest.product_tone[1].use_tone);
  assign qualifier[36] = 1;
  assign qualifier[37] = u_chest.eq_valid;
  assign qualifier[38] = u_chest.product_valid[0];
  assign qualifier[39] = u_chest.product_valid[1];
  assign qualifier[40] = 1;
  assign qualifier[41] = u_chest.product_valid[2];
  assign qualifier[42] = u_chest.product_valid[2] && u_chest.product_tone[2].use_tone;
  assign qualifier[43] = u_chest.product_valid[2] && u_chest.product_tone[2].use_tone;
  assign qualifier[44] = 1;
  assign qualifier[45] = u_chest.shift_valid;
  assign qualifier[46] = u_chest.shift_valid;
  assign qualifier[47] = u_chest.shift_valid;
  assign qualifier[48] = 1;
  assign qualifier[49] = 1;
  assign qualifier[50] = 1;
  assign qualifier[51] = 1;
  assign qualifier[52] = 1;
  assign qualifier[53] = 1;
  assign qualifier[54] = 1;
  assign qualifier[55] = 1;
  assign qualifier[56] = 1;
  assign qualifier[57] = u_chest.u_estimate.request_tag == 2'd3;
  assign qualifier[58] = u_chest.u_estimate.tag[0] == 2'd3;
  assign qualifier[59] = u_chest.u_estimate.tag[1] == 2'd3;

  assign valid[0] = u_chest.fft_valid;
  assign valid[1] = u_chest.in_valid && u_chest.is_pss;
  assign valid[2] = u_chest.in_valid && u_chest.symbol != 2'd0;
  assign valid[3] = u_chest.in_valid && (u_chest.is_sss || u_chest.is_pbch);
  assign valid[4] = u_chest.est_request || (u_chest.eq_valid && u_chest.eq_tone.use_tone);
  assign valid[5] = u_chest.u_estimate.running;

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
    $display("chest: %0d cycles, gate enabled in %0d (%.1f%%), %0d frames", cycles, enabled, 100.0 * enabled / cycles, frames);
    for (int i = 0; i < VALIDS; i++) begin
      $display("valid %-28s %8d cycles, %.1f%% of the frame", VALID_NAMES[i], valid_cycles[i], 100.0 * valid_cycles[i] / (frames * 1152));
    end
    $display("register\tflops\tunused loads\tof all cycles\tof enabled cycles");
    for (int i = 0; i < ROWS; i++) begin
      $display("%s\t%0d\t%0d\t%.1f%%\t%.1f%%", NAMES[i], FLOPS[i], unused[i], 100.0 * unused[i] / cycles, 100.0 * unused[i] / enabled);
    end
  end

endmodule

bind ssbd chest_counts u_chest_counts (
  .clk         (clk),
  .unit_enable (chest_enable),
  .frame_start (frame_start)
);
