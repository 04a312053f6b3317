// Checks that the rotator's output tag and gated coefficient stages hold while they have nothing new to load.
module capture_hold (
  input logic        clk,
  input logic        rst_n,
  input logic        tag_load,
  input logic [2:0]  out_tag,
  input logic        phase_change,
  input logic        coef_change4,
  input logic [35:0] table_word,
  input logic [27:0] coef_word4
);

  default clocking @(posedge clk); endclocking
  default disable iff (!rst_n);

  assert property (!tag_load |=> $stable(out_tag))
    else $error("rotator tag loaded away from a symbol's first sample");
  assert property (!phase_change |=> $stable(table_word))
    else $error("table registers loaded without a change of angle");
  assert property (!coef_change4 |=> $stable(coef_word4))
    else $error("stage 4 coefficient loaded without a change of angle");

endmodule

bind ssbd_capture_rotator capture_hold u_hold (
  .clk          (clk),
  .rst_n        (rst_n),
  .tag_load     (valid[STAGES-2] && first[STAGES-2]),
  .out_tag      (out_tag),
  .phase_change (phase_change),
  .coef_change4 (coef_change4),
  .table_word   ({phase3, sine3, cosine3}),
  .coef_word4   ({coef_re4, coef_im4})
);
