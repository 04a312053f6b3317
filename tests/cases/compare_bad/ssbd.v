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
 wire _003_;
 wire net1;
 wire [45:0] rdata;

 SDFHx1_ASAP7_75t_R \u_ctrl.first_q  (.CLK(clk),
    .D(cand_valid),
    .QN(_001_),
    .SE(scan_en),
    .SI(cand_valid));
 BUFx4_ASAP7_75t_SL hold1 (.A(_001_),
    .Y(net1));
 NAND2xp5_ASAP7_75t_L _100_ (.A(net1),
    .B(rdata[0]),
    .Y(_002_));
 INVx1_ASAP7_75t_R _101_ (.A(_002_),
    .Y(_003_));
 SDFHx1_ASAP7_75t_R \u_ctrl.second_q  (.CLK(clk),
    .D(_003_),
    .QN(res_valid),
    .SE(scan_en),
    .SI(net1));
 fakeregfile_32x46 \u_sss.line.u_macro  (.rd_out(rdata),
    .clk(clk));
endmodule
