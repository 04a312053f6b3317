// Checks that the rotator's output tag holds between the first samples of symbols.
module capture_hold (
  input logic       clk,
  input logic       rst_n,
  input logic       load,
  input logic [2:0] out_tag
);

  assert property (@(posedge clk) disable iff (!rst_n) !load |=> $stable(out_tag))
    else $error("rotator tag loaded away from a symbol's first sample");

endmodule

bind ssbd_capture_rotator capture_hold u_hold (
  .clk     (clk),
  .rst_n   (rst_n),
  .load    (valid[STAGES-2] && first[STAGES-2]),
  .out_tag (out_tag)
);
