module ssbd (clk,
    cand_valid,
    res_valid);
 input clk;
 input cand_valid;
 output res_valid;

 wire _001_;
 wire _002_;
 wire \u_fft._010_ ;

 INVx1_ASAP7_75t_R _100_ (.A(cand_valid),
    .Y(_001_));
 NAND2x1p5_ASAP7_75t_R \u_fft._200_  (.A(_001_),
    .B(cand_valid),
    .Y(\u_fft._010_ ));
 CKINVDCx5p33_ASAP7_75t_SL _101_ (.A(\u_fft._010_ ),
    .Y(_002_));
 SDFHx1_ASAP7_75t_R \u_ctrl.valid_q  (.CLK(clk),
    .D(_002_),
    .QN(res_valid),
    .SE(1'b0),
    .SI(1'b0));
endmodule
