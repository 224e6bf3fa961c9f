module convolver (clk,
    a,
    y);
 input clk;
 input a;
 output [1:0] y;

 wire n1;

 BUFx2_ASAP7_75t_R buffer (.A(a),
    .Y(n1));
 lane \lanes[0].partition  (.clk(clk),
    .a(n1),
    .y(y[0]));
 lane \lanes[1].partition  (.clk(clk),
    .a(n1),
    .y(y[1]));
endmodule
