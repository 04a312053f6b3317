// Dead loads of the combiner's free registers on a run of the top-level testbench.
`define COMBINER_DUT ssbd_tb.dut
`define COMBINER_GROUP(LABEL, REGISTER, QUALIFIER) \
  combiner_counts_group #(.NAME(`"REGISTER`")) LABEL ( \
    .clk       (ssbd_tb.clk), \
    .enable    (`COMBINER_DUT.combiner_enable), \
    .qualifier (QUALIFIER), \
    .value     ({`COMBINER_DUT.REGISTER}) \
  );

module combiner_counts;

  // UNIT ACTIVITY
  longint cycles;
  longint enabled;
  longint candidates;
  longint steps;
  longint live;

  initial begin
    cycles = 0;
    enabled = 0;
    candidates = 0;
    steps = 0;
    live = 0;
  end

  always @(negedge ssbd_tb.clk) begin
    cycles <= cycles + 1;
    enabled <= enabled + longint'(`COMBINER_DUT.combiner_enable);
    candidates <= candidates + longint'(`COMBINER_DUT.u_combiner.begin_candidate);
    steps <= steps + longint'(`COMBINER_DUT.u_combiner.step_valid);
    live <= live + longint'(|`COMBINER_DUT.u_combiner.u_rotate.live);
  end

  final begin
    $display("POWER combiner: %0d cycles, gate enabled in %0d (%0.1f%%), %0d candidates", cycles, enabled,
             100.0 * enabled / cycles, candidates);
    if (candidates > 0) begin
      $display("POWER combiner: %0.1f steps and %0.1f cycles with a live stage per candidate (%0.1f%% and %0.1f%% of 1152)",
               real'(steps) / candidates, real'(live) / candidates, 100.0 * steps / candidates / 1152.0,
               100.0 * live / candidates / 1152.0);
    end
  end

  // QUALIFIERS
  // States 4 and 11 are SSS_STREAM and DMRS_STREAM.
  logic stream_next;
  logic read_next;

  assign stream_next = (`COMBINER_DUT.u_combiner.state == 4'd4) || (`COMBINER_DUT.u_combiner.state == 4'd11);
  assign read_next = (`COMBINER_DUT.u_combiner.state == 4'd11) ||
                     ((`COMBINER_DUT.u_combiner.state == 4'd4) && !`COMBINER_DUT.u_combiner.order_pad);

  // SEQUENCER
  `COMBINER_GROUP(u_be_done, u_combiner.be_done, 1'b1)
  `COMBINER_GROUP(u_half_release, u_combiner.half_release, 1'b1)
  `COMBINER_GROUP(u_dmrs_start, u_combiner.dmrs_start, 1'b1)
  `COMBINER_GROUP(u_chain_start, u_combiner.chain_start, 1'b1)
  `COMBINER_GROUP(u_step_valid, u_combiner.step_valid, 1'b1)
  `COMBINER_GROUP(u_tb_rd_en, u_combiner.tb_rd_en, 1'b1)
  `COMBINER_GROUP(u_tb_rd_half, u_combiner.tb_rd_half, read_next)
  `COMBINER_GROUP(u_tb_rd_bank, u_combiner.tb_rd_bank, read_next)
  `COMBINER_GROUP(u_tb_rd_addr, u_combiner.tb_rd_addr, read_next)
  `COMBINER_GROUP(u_step_dmrs, u_combiner.step_dmrs, stream_next)
  `COMBINER_GROUP(u_step_bank, u_combiner.step_bank, stream_next)
  `COMBINER_GROUP(u_step_addr, u_combiner.step_addr, stream_next)
  `COMBINER_GROUP(u_step_lane, u_combiner.step_lane, stream_next)
  `COMBINER_GROUP(u_step_pad, u_combiner.step_pad, stream_next)
  `COMBINER_GROUP(u_step_fresh, u_combiner.step_fresh, stream_next)
  `COMBINER_GROUP(u_step_write, u_combiner.step_write, stream_next)
  `COMBINER_GROUP(u_step_first, u_combiner.step_first, stream_next)
  `COMBINER_GROUP(u_step_last, u_combiner.step_last, stream_next)
  `COMBINER_GROUP(u_step_pass, u_combiner.step_pass, stream_next)
  `COMBINER_GROUP(u_step_index, u_combiner.step_index, stream_next)

  // PHASORS AND TRACKER
  `COMBINER_GROUP(u_stage0_valid, u_combiner.u_phasor.stage0_valid, 1'b1)
  `COMBINER_GROUP(u_stage1_valid, u_combiner.u_phasor.stage1_valid, 1'b1)
  `COMBINER_GROUP(u_stage2_valid, u_combiner.u_phasor.stage2_valid, 1'b1)
  `COMBINER_GROUP(u_stage3_valid, u_combiner.u_phasor.stage3_valid, 1'b1)
  `COMBINER_GROUP(u_old_done, u_combiner.u_phasor.u_old.done, 1'b1)
  `COMBINER_GROUP(u_tone_done, u_combiner.u_phasor.u_tone.done, 1'b1)
  `COMBINER_GROUP(u_measure_valid, u_combiner.u_tracker.measure_valid, 1'b1)

  // ROTATE-AND-ADD PIPELINE
  `COMBINER_GROUP(u_live, u_combiner.u_rotate.live, 1'b1)
  `COMBINER_GROUP(u_tag0, u_combiner.u_rotate.tag[0], `COMBINER_DUT.u_combiner.step_valid)
  `COMBINER_GROUP(u_tag1, u_combiner.u_rotate.tag[1], `COMBINER_DUT.u_combiner.u_rotate.live[0])
  `COMBINER_GROUP(u_tag2, u_combiner.u_rotate.tag[2], `COMBINER_DUT.u_combiner.u_rotate.live[1])
  `COMBINER_GROUP(u_tag3, u_combiner.u_rotate.tag[3], `COMBINER_DUT.u_combiner.u_rotate.live[2])
  `COMBINER_GROUP(u_tag4, u_combiner.u_rotate.tag[4], `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_tag5, u_combiner.u_rotate.tag[5], `COMBINER_DUT.u_combiner.u_rotate.live[4])
  `COMBINER_GROUP(u_tag6, u_combiner.u_rotate.tag[6], `COMBINER_DUT.u_combiner.u_rotate.live[5])
  `COMBINER_GROUP(u_tag7, u_combiner.u_rotate.tag[7], `COMBINER_DUT.u_combiner.u_rotate.live[6])
  `COMBINER_GROUP(u_tag8, u_combiner.u_rotate.tag[8], `COMBINER_DUT.u_combiner.u_rotate.live[7])
  `COMBINER_GROUP(u_a_re, u_combiner.u_rotate.a_re, `COMBINER_DUT.u_combiner.u_rotate.live[1])
  `COMBINER_GROUP(u_a_im, u_combiner.u_rotate.a_im, `COMBINER_DUT.u_combiner.u_rotate.live[1])
  `COMBINER_GROUP(u_y_re, u_combiner.u_rotate.y_re, `COMBINER_DUT.u_combiner.u_rotate.live[1])
  `COMBINER_GROUP(u_y_im, u_combiner.u_rotate.y_im, `COMBINER_DUT.u_combiner.u_rotate.live[1])
  `COMBINER_GROUP(u_a_sum, u_combiner.u_rotate.a_sum, `COMBINER_DUT.u_combiner.u_rotate.live[2])
  `COMBINER_GROUP(u_a_re2, u_combiner.u_rotate.a_re2, `COMBINER_DUT.u_combiner.u_rotate.live[2])
  `COMBINER_GROUP(u_a_im2, u_combiner.u_rotate.a_im2, `COMBINER_DUT.u_combiner.u_rotate.live[2])
  `COMBINER_GROUP(u_y_sum, u_combiner.u_rotate.y_sum, `COMBINER_DUT.u_combiner.u_rotate.live[2])
  `COMBINER_GROUP(u_y_re2, u_combiner.u_rotate.y_re2, `COMBINER_DUT.u_combiner.u_rotate.live[2])
  `COMBINER_GROUP(u_y_im2, u_combiner.u_rotate.y_im2, `COMBINER_DUT.u_combiner.u_rotate.live[2])
  `COMBINER_GROUP(u_old_c, u_combiner.u_rotate.old_c, `COMBINER_DUT.u_combiner.u_rotate.live[2])
  `COMBINER_GROUP(u_old_e, u_combiner.u_rotate.old_e, `COMBINER_DUT.u_combiner.u_rotate.live[2])
  `COMBINER_GROUP(u_old_f, u_combiner.u_rotate.old_f, `COMBINER_DUT.u_combiner.u_rotate.live[2])
  `COMBINER_GROUP(u_tone_c, u_combiner.u_rotate.tone_c, `COMBINER_DUT.u_combiner.u_rotate.live[2])
  `COMBINER_GROUP(u_tone_e, u_combiner.u_rotate.tone_e, `COMBINER_DUT.u_combiner.u_rotate.live[2])
  `COMBINER_GROUP(u_tone_f, u_combiner.u_rotate.tone_f, `COMBINER_DUT.u_combiner.u_rotate.live[2])
  `COMBINER_GROUP(u_a_k1_low, u_combiner.u_rotate.a_k1_low, `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_a_k1_mid, u_combiner.u_rotate.a_k1_mid, `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_a_k1_high, u_combiner.u_rotate.a_k1_high, `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_a_k2_low, u_combiner.u_rotate.a_k2_low, `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_a_k2_mid, u_combiner.u_rotate.a_k2_mid, `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_a_k2_high, u_combiner.u_rotate.a_k2_high, `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_a_k3_low, u_combiner.u_rotate.a_k3_low, `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_a_k3_mid, u_combiner.u_rotate.a_k3_mid, `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_a_k3_high, u_combiner.u_rotate.a_k3_high, `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_y_k1_low, u_combiner.u_rotate.y_k1_low, `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_y_k1_mid, u_combiner.u_rotate.y_k1_mid, `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_y_k1_high, u_combiner.u_rotate.y_k1_high, `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_y_k2_low, u_combiner.u_rotate.y_k2_low, `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_y_k2_mid, u_combiner.u_rotate.y_k2_mid, `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_y_k2_high, u_combiner.u_rotate.y_k2_high, `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_y_k3_low, u_combiner.u_rotate.y_k3_low, `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_y_k3_mid, u_combiner.u_rotate.y_k3_mid, `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_y_k3_high, u_combiner.u_rotate.y_k3_high, `COMBINER_DUT.u_combiner.u_rotate.live[3])
  `COMBINER_GROUP(u_a_k1, u_combiner.u_rotate.a_k1, `COMBINER_DUT.u_combiner.u_rotate.live[4])
  `COMBINER_GROUP(u_a_k2, u_combiner.u_rotate.a_k2, `COMBINER_DUT.u_combiner.u_rotate.live[4])
  `COMBINER_GROUP(u_a_k3, u_combiner.u_rotate.a_k3, `COMBINER_DUT.u_combiner.u_rotate.live[4])
  `COMBINER_GROUP(u_y_k1, u_combiner.u_rotate.y_k1, `COMBINER_DUT.u_combiner.u_rotate.live[4])
  `COMBINER_GROUP(u_y_k2, u_combiner.u_rotate.y_k2, `COMBINER_DUT.u_combiner.u_rotate.live[4])
  `COMBINER_GROUP(u_y_k3, u_combiner.u_rotate.y_k3, `COMBINER_DUT.u_combiner.u_rotate.live[4])
  `COMBINER_GROUP(u_a_rot_re, u_combiner.u_rotate.a_rot_re, `COMBINER_DUT.u_combiner.u_rotate.live[5])
  `COMBINER_GROUP(u_a_rot_im, u_combiner.u_rotate.a_rot_im, `COMBINER_DUT.u_combiner.u_rotate.live[5])
  `COMBINER_GROUP(u_y_rot_re, u_combiner.u_rotate.y_rot_re, `COMBINER_DUT.u_combiner.u_rotate.live[5])
  `COMBINER_GROUP(u_y_rot_im, u_combiner.u_rotate.y_rot_im, `COMBINER_DUT.u_combiner.u_rotate.live[5])
  `COMBINER_GROUP(u_sum_re, u_combiner.u_rotate.sum_re, `COMBINER_DUT.u_combiner.u_rotate.live[6])
  `COMBINER_GROUP(u_sum_im, u_combiner.u_rotate.sum_im, `COMBINER_DUT.u_combiner.u_rotate.live[6])
  `COMBINER_GROUP(u_new_re, u_combiner.u_rotate.new_re, `COMBINER_DUT.u_combiner.u_rotate.live[7])
  `COMBINER_GROUP(u_new_im, u_combiner.u_rotate.new_im, `COMBINER_DUT.u_combiner.u_rotate.live[7])

  // DETECTOR STREAMS
  logic sss_next;
  logic dmrs_next;

  assign sss_next = `COMBINER_DUT.u_combiner.u_rotate.live[8] && !`COMBINER_DUT.u_combiner.u_rotate.tag[8].dmrs;
  assign dmrs_next = `COMBINER_DUT.u_combiner.u_rotate.live[8] && `COMBINER_DUT.u_combiner.u_rotate.tag[8].dmrs;

  `COMBINER_GROUP(u_sss_valid, u_combiner.u_rotate.sss_valid, 1'b1)
  `COMBINER_GROUP(u_dmrs_valid, u_combiner.u_rotate.dmrs_valid, 1'b1)
  `COMBINER_GROUP(u_sss_first, u_combiner.u_rotate.sss_first, sss_next)
  `COMBINER_GROUP(u_sss_last, u_combiner.u_rotate.sss_last, sss_next)
  `COMBINER_GROUP(u_sss_pass, u_combiner.u_rotate.sss_pass, sss_next)
  `COMBINER_GROUP(u_sss_re, u_combiner.u_rotate.sss_re, sss_next)
  `COMBINER_GROUP(u_sss_im, u_combiner.u_rotate.sss_im, sss_next)
  `COMBINER_GROUP(u_dmrs_index, u_combiner.u_rotate.dmrs_index, dmrs_next)
  `COMBINER_GROUP(u_dmrs_re, u_combiner.u_rotate.dmrs_re, dmrs_next)
  `COMBINER_GROUP(u_dmrs_im, u_combiner.u_rotate.dmrs_im, dmrs_next)

endmodule

// Counts the edges that load a register while its qualifier is low, and the bits they change.
module combiner_counts_group #(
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

`undef COMBINER_GROUP
`undef COMBINER_DUT
