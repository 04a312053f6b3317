module ssbd (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;

 wire state;
 wire next;
 wire next_n;

 SDFHx1_ASAP7_75t_SL \u_ctrl.state_reg  (.CLK(clk),
    .D(next),
    .QN(state),
    .SE(scan_en),
    .SI(scan_in));
 NAND2x1_ASAP7_75t_SL \u_ctrl.next_0  (.A(state),
    .B(scan_en),
    .Y(next_n));
 INVx1_ASAP7_75t_SL \u_ctrl.next_1  (.A(next_n),
    .Y(next));
 BUFx2_ASAP7_75t_R \u_ctrl.out_buf  (.A(state),
    .Y(scan_out));
endmodule
