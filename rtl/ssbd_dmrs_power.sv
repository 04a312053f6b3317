// Squared magnitude of a correlator sum, two cycles, with the sum four bits down.
module ssbd_dmrs_power (
  input  logic               clk,
  input  logic               valid,           // re and im hold a sum
  input  logic               product_valid,   // the partial squares hold one
  input  logic signed [20:0] re,
  input  logic signed [20:0] im,
  output logic [40:0]        power
);

  // Each square is split at bit 10 into a signed high and an unsigned low part.
  logic signed [21:0] re_high_high;
  logic signed [21:0] im_high_high;
  logic signed [21:0] re_high_low;
  logic signed [21:0] im_high_low;
  logic [19:0]        re_low_low;
  logic [19:0]        im_low_low;

  always_ff @(posedge clk) begin
    if (valid) begin
      re_high_high <= 22'($signed(re[20:10]) * $signed(re[20:10]));
      im_high_high <= 22'($signed(im[20:10]) * $signed(im[20:10]));
      re_high_low <= 22'($signed(re[20:10]) * $signed({1'b0, re[9:0]}));
      im_high_low <= 22'($signed(im[20:10]) * $signed({1'b0, im[9:0]}));
      re_low_low <= re[9:0] * re[9:0];
      im_low_low <= im[9:0] * im[9:0];
    end
  end

  logic signed [42:0] total;

  assign total = (43'(re_high_high) <<< 20) + (43'(im_high_high) <<< 20)
               + (43'(re_high_low) <<< 11) + (43'(im_high_low) <<< 11)
               + 43'(re_low_low) + 43'(im_low_low);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      power <= total[40:0];
    end
  end

endmodule
