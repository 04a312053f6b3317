// Dead loads of the SSS detector's free registers on a run of the top-level testbench.
`define SSS_DUT ssbd_tb.dut
`define SSS_GROUP(LABEL, REGISTER, QUALIFIER) \
  sss_counts_group #(.NAME(`"REGISTER`")) LABEL ( \
    .clk       (ssbd_tb.clk), \
    .enable    (`SSS_DUT.sss_enable), \
    .qualifier (QUALIFIER), \
    .value     ({`SSS_DUT.REGISTER}) \
  );

module sss_counts;

  // UNIT ACTIVITY
  longint cycles;
  longint enabled;
  longint detections;
  longint inputs;
  longint transform;
  longint candidates;

  initial begin
    cycles = 0;
    enabled = 0;
    detections = 0;
    inputs = 0;
    transform = 0;
    candidates = 0;
  end

  always @(negedge ssbd_tb.clk) begin
    cycles <= cycles + 1;
    enabled <= enabled + longint'(`SSS_DUT.sss_enable);
    detections <= detections + longint'(`SSS_DUT.u_sss.sss_done);
    inputs <= inputs + longint'(`SSS_DUT.u_sss.sss_valid);
    transform <= transform + longint'(`SSS_DUT.u_sss.transform_valid);
    candidates <= candidates + longint'(`SSS_DUT.u_sss.candidate_valid[0]);
  end

  final begin
    $display("POWER sss: %0d cycles, gate enabled in %0d (%0.1f%%), %0d detections", cycles, enabled,
             100.0 * enabled / cycles, detections);
    if (detections > 0) begin
      $display("POWER sss: per detection %0.1f inputs, %0.1f transform samples, %0.1f used outputs (%0.1f%%, %0.1f%% and %0.1f%% of 1152)",
               real'(inputs) / detections, real'(transform) / detections, real'(candidates) / detections,
               100.0 * inputs / detections / 1152.0, 100.0 * transform / detections / 1152.0,
               100.0 * candidates / detections / 1152.0);
    end
  end

  // QUALIFIERS
  logic candidate_next;

  assign candidate_next = `SSS_DUT.u_sss.stage7_valid && `SSS_DUT.u_sss.group_valid &&
                          (`SSS_DUT.u_sss.output_t[8:7] != 2'd0);

  // INPUT AND DESPREADING
  `SSS_GROUP(u_input_valid, u_sss.input_valid, 1'b1)
  `SSS_GROUP(u_tone_valid, u_sss.tone_valid, 1'b1)
  `SSS_GROUP(u_shift_valid, u_sss.shift_valid, 1'b1)
  `SSS_GROUP(u_sign_valid, u_sss.sign_valid, 1'b1)
  `SSS_GROUP(u_despread_valid, u_sss.despread_valid, 1'b1)
  `SSS_GROUP(u_input_start, u_sss.input_start, `SSS_DUT.u_sss.sss_valid)
  `SSS_GROUP(u_input_end, u_sss.input_end, `SSS_DUT.u_sss.sss_valid)
  `SSS_GROUP(u_input_pass, u_sss.input_pass, `SSS_DUT.u_sss.sss_valid)
  `SSS_GROUP(u_input_sector, u_sss.input_sector, `SSS_DUT.u_sss.sss_valid)
  `SSS_GROUP(u_input_re, u_sss.input_re, `SSS_DUT.u_sss.sss_valid)
  `SSS_GROUP(u_input_im, u_sss.input_im, `SSS_DUT.u_sss.sss_valid)
  `SSS_GROUP(u_step_first, u_sss.step_first, `SSS_DUT.u_sss.sss_valid)
  `SSS_GROUP(u_tone_start, u_sss.tone_start, `SSS_DUT.u_sss.input_valid)
  `SSS_GROUP(u_tone_end, u_sss.tone_end, `SSS_DUT.u_sss.input_valid)
  `SSS_GROUP(u_tone_pad, u_sss.tone_pad, `SSS_DUT.u_sss.input_valid)
  `SSS_GROUP(u_tone_index, u_sss.tone_index, `SSS_DUT.u_sss.input_valid)
  `SSS_GROUP(u_tone_m0, u_sss.tone_m0, `SSS_DUT.u_sss.input_valid)
  `SSS_GROUP(u_tone_re, u_sss.tone_re, `SSS_DUT.u_sss.input_valid)
  `SSS_GROUP(u_tone_im, u_sss.tone_im, `SSS_DUT.u_sss.input_valid)
  `SSS_GROUP(u_shift_start, u_sss.shift_start, `SSS_DUT.u_sss.tone_valid)
  `SSS_GROUP(u_shift_end, u_sss.shift_end, `SSS_DUT.u_sss.tone_valid)
  `SSS_GROUP(u_shift_pad, u_sss.shift_pad, `SSS_DUT.u_sss.tone_valid)
  `SSS_GROUP(u_shift_index, u_sss.shift_index, `SSS_DUT.u_sss.tone_valid)
  `SSS_GROUP(u_shift_re, u_sss.shift_re, `SSS_DUT.u_sss.tone_valid)
  `SSS_GROUP(u_shift_im, u_sss.shift_im, `SSS_DUT.u_sss.tone_valid)
  `SSS_GROUP(u_sign_start, u_sss.sign_start, `SSS_DUT.u_sss.shift_valid)
  `SSS_GROUP(u_sign_end, u_sss.sign_end, `SSS_DUT.u_sss.shift_valid)
  `SSS_GROUP(u_sign_pad, u_sss.sign_pad, `SSS_DUT.u_sss.shift_valid)
  `SSS_GROUP(u_sign_negate, u_sss.sign_negate, `SSS_DUT.u_sss.shift_valid)
  `SSS_GROUP(u_sign_re, u_sss.sign_re, `SSS_DUT.u_sss.shift_valid)
  `SSS_GROUP(u_sign_im, u_sss.sign_im, `SSS_DUT.u_sss.shift_valid)
  `SSS_GROUP(u_despread_start, u_sss.despread_start, `SSS_DUT.u_sss.sign_valid)
  `SSS_GROUP(u_despread_end, u_sss.despread_end, `SSS_DUT.u_sss.sign_valid)
  `SSS_GROUP(u_despread_re, u_sss.despread_re, `SSS_DUT.u_sss.sign_valid)
  `SSS_GROUP(u_despread_im, u_sss.despread_im, `SSS_DUT.u_sss.sign_valid)

  // TRANSFORM STAGES
  `SSS_GROUP(u_stage1_a_valid, u_sss.u_stage1.a_valid, 1'b1)
  `SSS_GROUP(u_stage1_b_valid, u_sss.u_stage1.b_valid, 1'b1)
  `SSS_GROUP(u_stage1_write_enable, u_sss.u_stage1.write_enable, 1'b1)
  `SSS_GROUP(u_stage1_out_valid, u_sss.u_stage1.out_valid, 1'b1)
  `SSS_GROUP(u_stage1_out_start, u_sss.u_stage1.out_start, 1'b1)
  `SSS_GROUP(u_stage1_a_start, u_sss.u_stage1.a_start, `SSS_DUT.u_sss.u_stage1.in_valid)
  `SSS_GROUP(u_stage1_a_second_half, u_sss.u_stage1.a_second_half, `SSS_DUT.u_sss.u_stage1.in_valid)
  `SSS_GROUP(u_stage1_a_address, u_sss.u_stage1.a_address, `SSS_DUT.u_sss.u_stage1.in_valid)
  `SSS_GROUP(u_stage1_a_re, u_sss.u_stage1.a_re, `SSS_DUT.u_sss.u_stage1.in_valid)
  `SSS_GROUP(u_stage1_a_im, u_sss.u_stage1.a_im, `SSS_DUT.u_sss.u_stage1.in_valid)
  `SSS_GROUP(u_stage1_b_start, u_sss.u_stage1.b_start, `SSS_DUT.u_sss.u_stage1.a_valid)
  `SSS_GROUP(u_stage1_b_second_half, u_sss.u_stage1.b_second_half, `SSS_DUT.u_sss.u_stage1.a_valid)
  `SSS_GROUP(u_stage1_b_address, u_sss.u_stage1.b_address, `SSS_DUT.u_sss.u_stage1.a_valid)
  `SSS_GROUP(u_stage1_b_re, u_sss.u_stage1.b_re, `SSS_DUT.u_sss.u_stage1.a_valid)
  `SSS_GROUP(u_stage1_b_im, u_sss.u_stage1.b_im, `SSS_DUT.u_sss.u_stage1.a_valid)
  `SSS_GROUP(u_stage1_head_re, u_sss.u_stage1.head_re, `SSS_DUT.u_sss.u_stage1.a_valid)
  `SSS_GROUP(u_stage1_head_im, u_sss.u_stage1.head_im, `SSS_DUT.u_sss.u_stage1.a_valid)
  `SSS_GROUP(u_stage1_write_address, u_sss.u_stage1.write_address, `SSS_DUT.u_sss.u_stage1.b_valid)
  `SSS_GROUP(u_stage1_write_word, u_sss.u_stage1.write_word, `SSS_DUT.u_sss.u_stage1.b_valid)
  `SSS_GROUP(u_stage1_out_re, u_sss.u_stage1.out_re, `SSS_DUT.u_sss.u_stage1.b_valid)
  `SSS_GROUP(u_stage1_out_im, u_sss.u_stage1.out_im, `SSS_DUT.u_sss.u_stage1.b_valid)
  `SSS_GROUP(u_stage2_a_valid, u_sss.u_stage2.a_valid, 1'b1)
  `SSS_GROUP(u_stage2_b_valid, u_sss.u_stage2.b_valid, 1'b1)
  `SSS_GROUP(u_stage2_write_enable, u_sss.u_stage2.write_enable, 1'b1)
  `SSS_GROUP(u_stage2_out_valid, u_sss.u_stage2.out_valid, 1'b1)
  `SSS_GROUP(u_stage2_out_start, u_sss.u_stage2.out_start, 1'b1)
  `SSS_GROUP(u_stage2_a_start, u_sss.u_stage2.a_start, `SSS_DUT.u_sss.u_stage2.in_valid)
  `SSS_GROUP(u_stage2_a_second_half, u_sss.u_stage2.a_second_half, `SSS_DUT.u_sss.u_stage2.in_valid)
  `SSS_GROUP(u_stage2_a_address, u_sss.u_stage2.a_address, `SSS_DUT.u_sss.u_stage2.in_valid)
  `SSS_GROUP(u_stage2_a_re, u_sss.u_stage2.a_re, `SSS_DUT.u_sss.u_stage2.in_valid)
  `SSS_GROUP(u_stage2_a_im, u_sss.u_stage2.a_im, `SSS_DUT.u_sss.u_stage2.in_valid)
  `SSS_GROUP(u_stage2_b_start, u_sss.u_stage2.b_start, `SSS_DUT.u_sss.u_stage2.a_valid)
  `SSS_GROUP(u_stage2_b_second_half, u_sss.u_stage2.b_second_half, `SSS_DUT.u_sss.u_stage2.a_valid)
  `SSS_GROUP(u_stage2_b_address, u_sss.u_stage2.b_address, `SSS_DUT.u_sss.u_stage2.a_valid)
  `SSS_GROUP(u_stage2_b_re, u_sss.u_stage2.b_re, `SSS_DUT.u_sss.u_stage2.a_valid)
  `SSS_GROUP(u_stage2_b_im, u_sss.u_stage2.b_im, `SSS_DUT.u_sss.u_stage2.a_valid)
  `SSS_GROUP(u_stage2_head_re, u_sss.u_stage2.head_re, `SSS_DUT.u_sss.u_stage2.a_valid)
  `SSS_GROUP(u_stage2_head_im, u_sss.u_stage2.head_im, `SSS_DUT.u_sss.u_stage2.a_valid)
  `SSS_GROUP(u_stage2_write_address, u_sss.u_stage2.write_address, `SSS_DUT.u_sss.u_stage2.b_valid)
  `SSS_GROUP(u_stage2_write_word, u_sss.u_stage2.write_word, `SSS_DUT.u_sss.u_stage2.b_valid)
  `SSS_GROUP(u_stage2_out_re, u_sss.u_stage2.out_re, `SSS_DUT.u_sss.u_stage2.b_valid)
  `SSS_GROUP(u_stage2_out_im, u_sss.u_stage2.out_im, `SSS_DUT.u_sss.u_stage2.b_valid)
  `SSS_GROUP(u_stage3_out_valid, u_sss.u_stage3.out_valid, 1'b1)
  `SSS_GROUP(u_stage3_out_start, u_sss.u_stage3.out_start, 1'b1)
  `SSS_GROUP(u_stage3_out_re, u_sss.u_stage3.out_re, `SSS_DUT.u_sss.u_stage3.in_valid)
  `SSS_GROUP(u_stage3_out_im, u_sss.u_stage3.out_im, `SSS_DUT.u_sss.u_stage3.in_valid)
  `SSS_GROUP(u_stage4_out_valid, u_sss.u_stage4.out_valid, 1'b1)
  `SSS_GROUP(u_stage4_out_start, u_sss.u_stage4.out_start, 1'b1)
  `SSS_GROUP(u_stage4_out_re, u_sss.u_stage4.out_re, `SSS_DUT.u_sss.u_stage4.in_valid)
  `SSS_GROUP(u_stage4_out_im, u_sss.u_stage4.out_im, `SSS_DUT.u_sss.u_stage4.in_valid)
  `SSS_GROUP(u_stage5_out_valid, u_sss.u_stage5.out_valid, 1'b1)
  `SSS_GROUP(u_stage5_out_start, u_sss.u_stage5.out_start, 1'b1)
  `SSS_GROUP(u_stage5_out_re, u_sss.u_stage5.out_re, `SSS_DUT.u_sss.u_stage5.in_valid)
  `SSS_GROUP(u_stage5_out_im, u_sss.u_stage5.out_im, `SSS_DUT.u_sss.u_stage5.in_valid)
  `SSS_GROUP(u_stage6_out_valid, u_sss.u_stage6.out_valid, 1'b1)
  `SSS_GROUP(u_stage6_out_start, u_sss.u_stage6.out_start, 1'b1)
  `SSS_GROUP(u_stage6_out_re, u_sss.u_stage6.out_re, `SSS_DUT.u_sss.u_stage6.in_valid)
  `SSS_GROUP(u_stage6_out_im, u_sss.u_stage6.out_im, `SSS_DUT.u_sss.u_stage6.in_valid)
  `SSS_GROUP(u_stage7_out_valid, u_sss.u_stage7.out_valid, 1'b1)
  `SSS_GROUP(u_stage7_out_start, u_sss.u_stage7.out_start, 1'b1)
  `SSS_GROUP(u_stage7_out_re, u_sss.u_stage7.out_re, `SSS_DUT.u_sss.u_stage7.in_valid)
  `SSS_GROUP(u_stage7_out_im, u_sss.u_stage7.out_im, `SSS_DUT.u_sss.u_stage7.in_valid)

  // CANDIDATES, SQUARES AND SEARCH
  `SSS_GROUP(u_search_end, u_sss.search_end, 1'b1)
  `SSS_GROUP(u_scale_valid, u_sss.scale_valid, 1'b1)
  `SSS_GROUP(u_sss_done, u_sss.sss_done, 1'b1)
  `SSS_GROUP(u_busy, u_sss.busy, 1'b1)
  `SSS_GROUP(u_candidate_m1, u_sss.candidate_m1, candidate_next)
  `SSS_GROUP(u_candidate_pass, u_sss.candidate_pass, candidate_next)
  `SSS_GROUP(u_candidate_re0, u_sss.candidate_re[0], candidate_next)
  `SSS_GROUP(u_candidate_im0, u_sss.candidate_im[0], candidate_next)
  `SSS_GROUP(u_candidate_nid1_1, u_sss.candidate_nid1[1], `SSS_DUT.u_sss.candidate_valid[0])
  `SSS_GROUP(u_candidate_re1, u_sss.candidate_re[1], `SSS_DUT.u_sss.candidate_valid[0])
  `SSS_GROUP(u_candidate_im1, u_sss.candidate_im[1], `SSS_DUT.u_sss.candidate_valid[0])
  `SSS_GROUP(u_candidate_nid1_2, u_sss.candidate_nid1[2], `SSS_DUT.u_sss.candidate_valid[1])
  `SSS_GROUP(u_candidate_re2, u_sss.candidate_re[2], `SSS_DUT.u_sss.candidate_valid[1])
  `SSS_GROUP(u_candidate_im2, u_sss.candidate_im[2], `SSS_DUT.u_sss.candidate_valid[1])
  `SSS_GROUP(u_candidate_nid1_3, u_sss.candidate_nid1[3], `SSS_DUT.u_sss.candidate_valid[2])
  `SSS_GROUP(u_candidate_re3, u_sss.candidate_re[3], `SSS_DUT.u_sss.candidate_valid[2])
  `SSS_GROUP(u_candidate_im3, u_sss.candidate_im[3], `SSS_DUT.u_sss.candidate_valid[2])
  `SSS_GROUP(u_candidate_nid1_4, u_sss.candidate_nid1[4], `SSS_DUT.u_sss.candidate_valid[3])
  `SSS_GROUP(u_candidate_re4, u_sss.candidate_re[4], `SSS_DUT.u_sss.candidate_valid[3])
  `SSS_GROUP(u_candidate_im4, u_sss.candidate_im[4], `SSS_DUT.u_sss.candidate_valid[3])
  `SSS_GROUP(u_candidate_nid1_5, u_sss.candidate_nid1[5], `SSS_DUT.u_sss.candidate_valid[4])
  `SSS_GROUP(u_candidate_re5, u_sss.candidate_re[5], `SSS_DUT.u_sss.candidate_valid[4])
  `SSS_GROUP(u_candidate_im5, u_sss.candidate_im[5], `SSS_DUT.u_sss.candidate_valid[4])
  `SSS_GROUP(u_square_re_magnitude, u_sss.u_square_re.magnitude, `SSS_DUT.u_sss.candidate_valid[0])
  `SSS_GROUP(u_square_re_product22, u_sss.u_square_re.product22, `SSS_DUT.u_sss.candidate_valid[1])
  `SSS_GROUP(u_square_re_product21, u_sss.u_square_re.product21, `SSS_DUT.u_sss.candidate_valid[1])
  `SSS_GROUP(u_square_re_product20, u_sss.u_square_re.product20, `SSS_DUT.u_sss.candidate_valid[1])
  `SSS_GROUP(u_square_re_product11, u_sss.u_square_re.product11, `SSS_DUT.u_sss.candidate_valid[1])
  `SSS_GROUP(u_square_re_product10, u_sss.u_square_re.product10, `SSS_DUT.u_sss.candidate_valid[1])
  `SSS_GROUP(u_square_re_product00, u_sss.u_square_re.product00, `SSS_DUT.u_sss.candidate_valid[1])
  `SSS_GROUP(u_square_re_upper, u_sss.u_square_re.upper, `SSS_DUT.u_sss.candidate_valid[2])
  `SSS_GROUP(u_square_re_lower, u_sss.u_square_re.lower, `SSS_DUT.u_sss.candidate_valid[2])
  `SSS_GROUP(u_square_re_square, u_sss.u_square_re.square, `SSS_DUT.u_sss.candidate_valid[3])
  `SSS_GROUP(u_square_im_magnitude, u_sss.u_square_im.magnitude, `SSS_DUT.u_sss.candidate_valid[0])
  `SSS_GROUP(u_square_im_product22, u_sss.u_square_im.product22, `SSS_DUT.u_sss.candidate_valid[1])
  `SSS_GROUP(u_square_im_product21, u_sss.u_square_im.product21, `SSS_DUT.u_sss.candidate_valid[1])
  `SSS_GROUP(u_square_im_product20, u_sss.u_square_im.product20, `SSS_DUT.u_sss.candidate_valid[1])
  `SSS_GROUP(u_square_im_product11, u_sss.u_square_im.product11, `SSS_DUT.u_sss.candidate_valid[1])
  `SSS_GROUP(u_square_im_product10, u_sss.u_square_im.product10, `SSS_DUT.u_sss.candidate_valid[1])
  `SSS_GROUP(u_square_im_product00, u_sss.u_square_im.product00, `SSS_DUT.u_sss.candidate_valid[1])
  `SSS_GROUP(u_square_im_upper, u_sss.u_square_im.upper, `SSS_DUT.u_sss.candidate_valid[2])
  `SSS_GROUP(u_square_im_lower, u_sss.u_square_im.lower, `SSS_DUT.u_sss.candidate_valid[2])
  `SSS_GROUP(u_square_im_square, u_sss.u_square_im.square, `SSS_DUT.u_sss.candidate_valid[3])
  `SSS_GROUP(u_power, u_sss.power, `SSS_DUT.u_sss.candidate_valid[4])
  `SSS_GROUP(u_peak_shift, u_sss.peak_shift, `SSS_DUT.u_sss.search_end)

endmodule

// Counts the edges that load a register while its qualifier is low, and the bits they change.
module sss_counts_group #(
  parameter string NAME = ""
) (
  input logic        clk,
  input logic        enable,
  input logic        qualifier,
  input logic [63:0] value
);

  longint      enabled;
  longint      dead;
  longint      dead_changed;
  longint      dead_bits;
  longint      live_bits;
  logic        pending;
  logic        pending_dead;
  logic [63:0] previous;

  initial begin
    enabled = 0;
    dead = 0;
    dead_changed = 0;
    dead_bits = 0;
    live_bits = 0;
    pending = 1'b0;
    pending_dead = 1'b0;
  end

  // Values read at the falling edge hold for the next rising edge, so each
  // sample closes the edge before it.
  always @(negedge clk) begin
    if (pending) begin
      if (pending_dead) begin
        dead_changed <= dead_changed + longint'(value != previous);
        dead_bits <= dead_bits + longint'($countones(value ^ previous));
      end else begin
        live_bits <= live_bits + longint'($countones(value ^ previous));
      end
    end
    pending <= enable;
    pending_dead <= enable && !qualifier;
    enabled <= enabled + longint'(enable);
    dead <= dead + longint'(enable && !qualifier);
    previous <= value;
  end

  final begin
    $display("POWER\t%s\t%0d\t%0d\t%0d\t%0d\t%0d", NAME, enabled, dead, dead_changed, dead_bits, live_bits);
  end

endmodule

`undef SSS_GROUP
`undef SSS_DUT
