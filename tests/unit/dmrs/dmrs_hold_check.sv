// Checks that the DMRS tester's metric registers hold while no correlator sum is read.
module dmrs_hold_check (
  input logic        clk,
  input logic        rst_n,
  input logic        reading,
  input logic        read_valid,
  input logic        square_valid,
  input logic [45:0] read_stage,
  input logic [3:0]  square_hypothesis,
  input logic [3:0]  power_hypothesis
);

  a_read_holds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !reading |=> $stable(read_stage))
    else $error("hold check: metric read loaded while no sum is read");

  a_square_hypothesis_holds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !read_valid |=> $stable(square_hypothesis))
    else $error("hold check: square hypothesis loaded without a read");

  a_power_hypothesis_holds: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !square_valid |=> $stable(power_hypothesis))
    else $error("hold check: power hypothesis loaded without a square");

endmodule

// Checks that the partial squares and the power hold while their operands hold no sum.
module dmrs_power_hold_check (
  input logic         clk,
  input logic         valid,
  input logic         product_valid,
  input logic [127:0] partial_squares,
  input logic [40:0]  power
);

  a_partial_squares_hold: assert property (@(posedge clk) !valid |=> $stable(partial_squares))
    else $error("hold check: partial squares loaded without a sum");

  a_power_holds: assert property (@(posedge clk) !product_valid |=> $stable(power))
    else $error("hold check: power loaded without partial squares");

endmodule

bind ssbd_dmrs dmrs_hold_check u_hold_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .reading           (reading),
  .read_valid        (read_valid),
  .square_valid      (square_valid),
  .read_stage        ({read_re, read_im, read_hypothesis}),
  .square_hypothesis (square_hypothesis),
  .power_hypothesis  (power_hypothesis)
);

bind ssbd_dmrs_power dmrs_power_hold_check u_hold_check (
  .clk             (clk),
  .valid           (valid),
  .product_valid   (product_valid),
  .partial_squares ({re_high_high, im_high_high, re_high_low, im_high_low, re_low_low, im_low_low}),
  .power           (power)
);
