// Checks that every register with a power-saving enable holds while its tone is not used.
module chest_hold (
  input logic               clk,
  input logic               rst_n,

  input logic               in_valid,
  input logic               is_pss,
  input logic               is_sss,
  input logic               is_pbch,
  input logic [1:0]         symbol,
  input logic               eq_valid,
  input logic               eq_use,
  input logic               est_request,
  input logic [2:0]         product_valid,
  input logic               product_use,
  input logic               shift_valid,

  input logic [45:0]        pss_word,
  input logic [12:0]        eq_tone,
  input logic [40:0]        eq_word,
  input logic [59:0]        operands,
  input logic               operands_valid,
  input logic [195:0]       partials,
  input logic               partial_valid,
  input logic [61:0]        product,
  input logic [38:0]        product_tones,
  input logic [12:0]        shift_tone,
  input logic [63:0]        halves,
  input logic [60:0]        out_word
);

  // A failure names the register that loaded while nothing would use its value.
  default clocking @(posedge clk); endclocking
  default disable iff (!rst_n);

  // PSS AND EQUALIZER INPUTS
  assert property (!(in_valid && is_pss) |=> $stable(pss_word))
    else $error("PSS registers loaded outside a PSS tone");
  assert property (!(in_valid && symbol != 2'd0) |=> $stable(eq_tone))
    else $error("equalizer tone fields loaded outside symbols 1 to 3");
  assert property (!(in_valid && (is_sss || is_pbch)) |=> $stable(eq_word))
    else $error("equalizer operands loaded for an unused bin");

  // MULTIPLIER
  assert property (!(est_request || (eq_valid && eq_use)) |=> $stable(operands))
    else $error("multiplier operands loaded without a used product");
  assert property (!operands_valid |=> $stable(partials))
    else $error("partial products loaded without a used product");
  assert property (!partial_valid |=> $stable(product))
    else $error("product loaded without a used product");

  // SCALING AND OUTPUT
  assert property (!eq_valid |=> $stable(product_tones[12:0]))
    else $error("product_tone[0] loaded without a tone");
  assert property (!product_valid[0] |=> $stable(product_tones[25:13]))
    else $error("product_tone[1] loaded without a tone");
  assert property (!product_valid[1] |=> $stable(product_tones[38:26]))
    else $error("product_tone[2] loaded without a tone");
  assert property (!product_valid[2] |=> $stable(shift_tone))
    else $error("shift_tone loaded without a tone");
  assert property (!(product_valid[2] && product_use) |=> $stable(halves))
    else $error("scaled product loaded for an unused tone");
  assert property (!shift_valid |=> $stable(out_word))
    else $error("output registers loaded without a tone");

endmodule

bind ssbd_chest chest_hold u_hold (
  .clk            (clk),
  .rst_n          (rst_n),
  .in_valid       (in_valid),
  .is_pss         (is_pss),
  .is_sss         (is_sss),
  .is_pbch        (is_pbch),
  .symbol         (symbol),
  .eq_valid       (eq_valid),
  .eq_use         (eq_tone.use_tone),
  .est_request    (est_request),
  .product_valid  (product_valid),
  .product_use    (product_tone[2].use_tone),
  .shift_valid    (shift_valid),
  .pss_word       ({pss_first, pss_last, pss_band, pss_re, pss_im, pss_new, pss_detect}),
  .eq_tone        (eq_tone),
  .eq_word        ({eq_band, eq_re, eq_im}),
  .operands       ({u_cmul.a_re_q, u_cmul.a_im_q, u_cmul.b_re_high, u_cmul.b_im_high, u_cmul.b_re_low, u_cmul.b_im_low}),
  .operands_valid (u_cmul.operands_valid),
  .partials       ({u_cmul.rr_high, u_cmul.ii_high, u_cmul.ir_high, u_cmul.ri_high,
                    u_cmul.rr_low, u_cmul.ii_low, u_cmul.ir_low, u_cmul.ri_low}),
  .partial_valid  (u_cmul.partial_valid),
  .product        ({u_cmul.p_re, u_cmul.p_im}),
  .product_tones  ({product_tone[2], product_tone[1], product_tone[0]}),
  .shift_tone     (shift_tone),
  .halves         ({halves_re, halves_im}),
  .out_word       ({out_tone, out_sss, out_pbch})
);
