module rxv_hub (clk, a, y);
 input clk;
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;

 INVx1_ASAP7_75t_SL _1_ (.A(a),
    .Y(n1));
 BUFx2_ASAP7_75t_SL _2_ (.A(n1),
    .Y(n2));
 AND2x2_ASAP7_75t_R _3_ (.A(n2),
    .B(a),
    .Y(n3));
 SDFHx1_ASAP7_75t_R \u_queue.head_q$_DFF_P_  (.CLK(clk),
    .D(n3),
    .QN(y),
    .SE(1'b0),
    .SI(1'b0));
 fakeregfile_64x64 u_file (.clk(clk));
 TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
