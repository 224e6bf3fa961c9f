module lane (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire n1;
 wire n2;

 INVx1_ASAP7_75t_SL first (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_SL second (.A(n1),
    .Y(n2));
 DFFHQNx1_ASAP7_75t_R \state$_DFF_P_  (.CLK(clk),
    .D(n2),
    .QN(y));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
