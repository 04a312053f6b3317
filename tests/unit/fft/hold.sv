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

  // ROTATOR BYPASS
  // A sample whose twiddle is W = 1 leaves the multipliers' registers and
  // the twiddle table as they are. The qualifier takes the exponent from the
  // sample's position t in the block, which is zero when t mod SPAN/4 is
  // zero or t lies in the first quarter of its span.
  `define ROTATOR(ROTATE, TWIDDLE, QUARTER, NAME) \
    logic [7:0] ROTATE``_count; \
    logic [7:0] ROTATE``_position; \
    logic       ROTATE``_trivial; \
    logic       ROTATE``_multiply; \
    assign ROTATE``_position = ROTATE.in_first ? 8'd0 : ROTATE``_count; \
    assign ROTATE``_trivial = (ROTATE``_position % QUARTER) == 0 || ((ROTATE``_position / QUARTER) % 4) == 0; \
    assign ROTATE``_multiply = ROTATE.in_valid && !ROTATE``_trivial; \
    always_ff @(posedge clk) begin \
      ROTATE``_count <= ROTATE``_position + 8'd1; \
    end \
    `HOLDS(ROTATE``_multiply, {ROTATE.a, ROTATE.b, ROTATE.a_plus_b}, {NAME, " operands"}) \
    `HOLDS($past(ROTATE``_multiply, 1), \
           {ROTATE.k1_low, ROTATE.k1_mid, ROTATE.k1_high, ROTATE.k2_low, ROTATE.k2_mid, ROTATE.k2_high, \
            ROTATE.k3_low, ROTATE.k3_mid, ROTATE.k3_high}, {NAME, " partial products"}) \
    `HOLDS($past(ROTATE``_multiply, 2), {ROTATE.k1, ROTATE.k2, ROTATE.k3}, {NAME, " products"}) \
    `HOLDS(ROTATE.in_valid && ROTATE``_trivial, \
           {ROTATE.bypass_word[0], ROTATE.bypass_word[1], ROTATE.bypass_word[2]}, {NAME, " bypass ring"}) \
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) \
      (ROTATE.in_valid && ROTATE``_trivial) |-> \
        $stable({TWIDDLE.cosine_q, TWIDDLE.sine_q, TWIDDLE.sum_q, TWIDDLE.difference_q, TWIDDLE.quadrant})) \
      else $error("fft hold check: %s table word loaded for W = 1", NAME);

  `ROTATOR(u_rotate1, u_twiddle1, 64, "u_rotate1")
  `ROTATOR(u_rotate2, u_twiddle2, 16, "u_rotate2")
  `ROTATOR(u_rotate3, u_twiddle3, 4, "u_rotate3")

  `undef ROTATOR
  `undef HOLDS

endmodule

bind ssbd_fft ssbd_fft_hold_check u_hold_check (
  .clk   (clk),
  .rst_n (rst_n)
);
