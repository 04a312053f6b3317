// Checks that the rotate stage's pipeline registers hold while no step is live in them.
module combiner_hold_check (
  input logic         clk,
  input logic         rst_n,
  input logic         step_valid,
  input logic [8:0]   live,
  input logic         tag_dmrs,       // tag[8].dmrs
  input logic [242:0] tags,           // tag[8] down to tag[0], 27 bits each
  input logic [79:0]  operands,
  input logic [209:0] pre_adds,
  input logic [465:0] partials,
  input logic [215:0] products,
  input logic [95:0]  rotated,
  input logic [57:0]  sums,
  input logic [47:0]  saturated,
  input logic [45:0]  sss_out,
  input logic [39:0]  dmrs_out
);

  logic [8:0] tag_enable;

  assign tag_enable = {live[7:0], step_valid};

  for (genvar i = 0; i < 9; i++) begin : g_tag
    a_tag_holds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !tag_enable[i] |=> $stable(tags[27*i +: 27]))
      else $error("hold check: tag[%0d] loaded without a step", i);
  end

  a_operands_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !live[1] |=> $stable(operands))
    else $error("hold check: operands loaded without a step");

  a_pre_adds_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !live[2] |=> $stable(pre_adds))
    else $error("hold check: pre-adds loaded without a step");

  a_partials_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !live[3] |=> $stable(partials))
    else $error("hold check: partial products loaded without a step");

  a_products_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !live[4] |=> $stable(products))
    else $error("hold check: products loaded without a step");

  a_rotated_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !live[5] |=> $stable(rotated))
    else $error("hold check: rotated values loaded without a step");

  a_sums_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !live[6] |=> $stable(sums))
    else $error("hold check: sums loaded without a step");

  a_saturated_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !live[7] |=> $stable(saturated))
    else $error("hold check: saturated sums loaded without a step");

  a_sss_out_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(live[8] && !tag_dmrs) |=> $stable(sss_out))
    else $error("hold check: SSS stream loaded without an SSS step");

  a_dmrs_out_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(live[8] && tag_dmrs) |=> $stable(dmrs_out))
    else $error("hold check: DMRS stream loaded without a DMRS step");

endmodule

bind ssbd_combiner_rotate combiner_hold_check u_hold_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .step_valid (step_valid),
  .live       (live),
  .tag_dmrs   (tag[8].dmrs),
  .tags       ({tag[8], tag[7], tag[6], tag[5], tag[4], tag[3], tag[2], tag[1], tag[0]}),
  .operands   ({a_re, a_im, y_re, y_im}),
  .pre_adds   ({a_sum, a_re2, a_im2, y_sum, y_re2, y_im2, old_c, old_e, old_f, tone_c, tone_e, tone_f}),
  .partials   ({a_k1_low, a_k1_mid, a_k1_high, a_k2_low, a_k2_mid, a_k2_high, a_k3_low, a_k3_mid, a_k3_high,
                y_k1_low, y_k1_mid, y_k1_high, y_k2_low, y_k2_mid, y_k2_high, y_k3_low, y_k3_mid, y_k3_high}),
  .products   ({a_k1, a_k2, a_k3, y_k1, y_k2, y_k3}),
  .rotated    ({a_rot_re, a_rot_im, y_rot_re, y_rot_im}),
  .sums       ({sum_re, sum_im}),
  .saturated  ({new_re, new_im}),
  .sss_out    ({sss_first, sss_last, sss_pass, sss_re, sss_im}),
  .dmrs_out   ({dmrs_index, dmrs_re, dmrs_im})
);
