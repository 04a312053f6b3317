module ssbd (clk,
    cand_valid,
    scan_en,
    res_valid);
 input clk;
 input cand_valid;
 input scan_en;
 output res_valid;

 wire _001_;
 wire _002_;
 wire net1;
 wire net2;

 SDFHx1_ASAP7_75t_R \u_ctrl.first_q  (.CLK(clk),
    .D(cand_valid),
    .QN(_001_),
    .SE(scan_en),
    .SI(cand_valid));
 BUFx2_ASAP7_75t_R hold1 (.A(_001_),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \u_ctrl.second_q  (.CLK(clk),
    .D(_002_),
    .QN(res_valid),
    .SE(scan_en),
    .SI(net1));
 AND2x2_ASAP7_75t_R hold2 (.A(_001_),
    .B(cand_valid),
    .Y(net2));
 INVx1_ASAP7_75t_R _100_ (.A(net2),
    .Y(_002_));
endmodule
