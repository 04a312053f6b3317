// Checks that the SSS detector's input, despreading and candidate registers hold while their valid bits are low.
module sss_hold_check (
  input logic         clk,
  input logic         rst_n,
  input logic [4:0]   pipeline_valid,   // sss_valid, input_valid, tone_valid, shift_valid, sign_valid
  input logic [48:0]  input_stage,
  input logic [57:0]  tone_stage,
  input logic [51:0]  shift_stage,
  input logic [45:0]  sign_stage,
  input logic [43:0]  despread_stage,
  input logic         stage7_valid,
  input logic [5:0]   candidate_valid,
  input logic [64:0]  first_candidate,
  input logic [324:0] candidates        // nid1, re and im of steps 5 down to 1
);

  a_input_holds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !pipeline_valid[0] |=> $stable(input_stage))
    else $error("hold check: input registers loaded without sss_valid");

  a_tone_holds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !pipeline_valid[1] |=> $stable(tone_stage))
    else $error("hold check: tone registers loaded without a valid sample");

  a_shift_holds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !pipeline_valid[2] |=> $stable(shift_stage))
    else $error("hold check: shift registers loaded without a valid sample");

  a_sign_holds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !pipeline_valid[3] |=> $stable(sign_stage))
    else $error("hold check: sign registers loaded without a valid sample");

  a_despread_holds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !pipeline_valid[4] |=> $stable(despread_stage))
    else $error("hold check: despread registers loaded without a valid sample");

  a_first_candidate_holds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !stage7_valid |=> $stable(first_candidate))
    else $error("hold check: candidate step 0 loaded without a transform output");

  for (genvar i = 1; i < 6; i++) begin : g_candidate
    a_candidate_holds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !candidate_valid[i-1] |=> $stable(candidates[65*(i-1) +: 65]))
      else $error("hold check: candidate step %0d loaded without a candidate", i);
  end

endmodule

// Checks that each step of a squarer holds while its operand holds no candidate.
module sss_square_hold_check (
  input logic         clk,
  input logic [3:0]   valid,
  input logic [27:0]  magnitude,
  input logic [111:0] digit_products,
  input logic [65:0]  partial_sums,
  input logic [55:0]  square
);

  a_magnitude_holds: assert property (@(posedge clk) !valid[0] |=> $stable(magnitude))
    else $error("hold check: squarer magnitude loaded without a candidate");

  a_products_hold: assert property (@(posedge clk) !valid[1] |=> $stable(digit_products))
    else $error("hold check: squarer digit products loaded without a candidate");

  a_partial_sums_hold: assert property (@(posedge clk) !valid[2] |=> $stable(partial_sums))
    else $error("hold check: squarer partial sums loaded without a candidate");

  a_square_holds: assert property (@(posedge clk) !valid[3] |=> $stable(square))
    else $error("hold check: square loaded without a candidate");

endmodule

bind ssbd_sss sss_hold_check u_hold_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .pipeline_valid  ({sign_valid, shift_valid, tone_valid, input_valid, sss_valid}),
  .input_stage     ({input_start, input_end, input_pass, input_sector, input_re, input_im, step_first}),
  .tone_stage      ({tone_start, tone_end, tone_pad, tone_index, tone_m0, tone_re, tone_im}),
  .shift_stage     ({shift_start, shift_end, shift_pad, shift_index, shift_re, shift_im}),
  .sign_stage      ({sign_start, sign_end, sign_pad, sign_negate, sign_re, sign_im}),
  .despread_stage  ({despread_start, despread_end, despread_re, despread_im}),
  .stage7_valid    (stage7_valid),
  .candidate_valid ({candidate_valid[5], candidate_valid[4], candidate_valid[3], candidate_valid[2],
                     candidate_valid[1], candidate_valid[0]}),
  .first_candidate ({candidate_m1, candidate_pass, candidate_re[0], candidate_im[0]}),
  .candidates      ({candidate_nid1[5], candidate_re[5], candidate_im[5], candidate_nid1[4], candidate_re[4],
                     candidate_im[4], candidate_nid1[3], candidate_re[3], candidate_im[3], candidate_nid1[2],
                     candidate_re[2], candidate_im[2], candidate_nid1[1], candidate_re[1], candidate_im[1]})
);

bind ssbd_sss_square sss_square_hold_check u_hold_check (
  .clk            (clk),
  .valid          (valid),
  .magnitude      (magnitude),
  .digit_products ({product22, product21, product20, product11, product10, product00}),
  .partial_sums   ({upper, lower}),
  .square         (square)
);
