// Checks that the FFT's power-saving registers hold while the value they would load is never read.
module ssbd_fft_hold_check (
  input logic clk,
  input logic rst_n
);

  // A register loaded at an edge whose qualifier is low must keep its value.
  // The qualifiers follow the samples through the stages and do not use the
  // enables of the RTL.
  `define HOLDS(QUALIFIER, VALUE, NAME) \
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(QUALIFIER) |=> $stable(VALUE)) \
      else $error("fft hold check: %s loaded a value that nothing reads", NAME);

  // FLIP-FLOP LINES
  for (genvar i = 0; i < 15; i++) begin : g_line16
    `HOLDS(u_stage4.in_valid, u_line16.g_ring.word[i], "u_line16 entry")
  end
  for (genvar i = 0; i < 7; i++) begin : g_line8
    `HOLDS(u_stage5.in_valid, u_line8.g_ring.word[i], "u_line8 entry")
  end
  for (genvar i = 0; i < 3; i++) begin : g_line4
    `HOLDS(u_stage6.in_valid, u_line4.g_ring.word[i], "u_line4 entry")
  end
  `HOLDS(u_stage7.in_valid, u_line2.g_pair.word, "u_line2 word")

  `HOLDS($past(u_stage4.in_valid, 15), u_line16.q, "u_line16 output")
  `HOLDS($past(u_stage5.in_valid, 7), u_line8.q, "u_line8 output")
  `HOLDS($past(u_stage6.in_valid, 3), u_line4.q, "u_line4 output")
  `HOLDS($past(u_stage7.in_valid, 1), u_line2.q, "u_line2 output")
  `HOLDS(u_stage8.in_valid, u_line1.q, "u_line1 output")

  // BUTTERFLY OUTPUTS
  `HOLDS($past(u_stage1.in_valid, 128), {u_stage1.out_re, u_stage1.out_im}, "u_stage1 output")
  `HOLDS($past(u_stage2.in_valid, 64), {u_stage2.out_re, u_stage2.out_im}, "u_stage2 output")
  `HOLDS($past(u_stage3.in_valid, 32), {u_stage3.out_re, u_stage3.out_im}, "u_stage3 output")
  `HOLDS($past(u_stage4.in_valid, 16), {u_stage4.out_re, u_stage4.out_im}, "u_stage4 output")
  `HOLDS($past(u_stage5.in_valid, 8), {u_stage5.out_re, u_stage5.out_im}, "u_stage5 output")
  `HOLDS($past(u_stage6.in_valid, 4), {u_stage6.out_re, u_stage6.out_im}, "u_stage6 output")
  `HOLDS($past(u_stage7.in_valid, 2), {u_stage7.out_re, u_stage7.out_im}, "u_stage7 output")
  `HOLDS($past(u_stage8.in_valid, 1), {u_stage8.out_re, u_stage8.out_im}, "u_stage8 output")

  // TWIDDLE TABLES
  `HOLDS($past(u_stage2.in_valid, 64),
         {u_twiddle1.cosine_q, u_twiddle1.sine_q, u_twiddle1.sum_q, u_twiddle1.difference_q, u_twiddle1.quadrant},
         "u_twiddle1 table word")
  `HOLDS($past(u_stage4.in_valid, 16),
         {u_twiddle2.cosine_q, u_twiddle2.sine_q, u_twiddle2.sum_q, u_twiddle2.difference_q, u_twiddle2.quadrant},
         "u_twiddle2 table word")
  `HOLDS($past(u_stage6.in_valid, 4),
         {u_twiddle3.cosine_q, u_twiddle3.sine_q, u_twiddle3.sum_q, u_twiddle3.difference_q, u_twiddle3.quadrant},
         "u_twiddle3 table word")

  `undef HOLDS

endmodule

bind ssbd_fft ssbd_fft_hold_check u_hold_check (
  .clk   (clk),
  .rst_n (rst_n)
);
