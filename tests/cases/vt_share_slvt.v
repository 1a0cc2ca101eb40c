module vt_share_slvt (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire q;

 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_R tap_1 ();
 NAND2x1_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_inv_0 (.A(n1),
    .Y(n2));
 INVx2_ASAP7_75t_SL u_inv_1 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_L u_buf_0 (.A(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_R u_buf_1 (.A(n4),
    .Y(n5));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(n5),
    .QN(q));
 INVx1_ASAP7_75t_R u_out (.A(q),
    .Y(y));
endmodule
