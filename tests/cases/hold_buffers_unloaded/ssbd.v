module ssbd (clk,
    cand_valid,
    scan_en,
    res_valid);
 input clk;
 input cand_valid;
 input scan_en;
 output res_valid;

 wire _001_;
 wire net1;
 wire net2;
 wire net3;

 SDFHx1_ASAP7_75t_R \u_ctrl.first_q  (.CLK(clk),
    .D(cand_valid),
    .QN(_001_),
    .SE(scan_en),
    .SI(cand_valid));
 BUFx2_ASAP7_75t_R hold1 (.A(_001_),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \u_ctrl.second_q  (.CLK(clk),
    .D(_001_),
    .QN(res_valid),
    .SE(scan_en),
    .SI(net1));
 BUFx2_ASAP7_75t_R hold2 (.A(_001_),
    .Y(net2));
 AND2x2_ASAP7_75t_R hold3 (.A(_001_),
    .B(cand_valid),
    .Y(net3));
endmodule
