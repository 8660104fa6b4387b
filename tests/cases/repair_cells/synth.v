module tiny(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  DFFHQNx1_ASAP7_75t_R q_reg (
    .CLK(clk),
    .D(a),
    .QN(n1)
  );
  INVx1_ASAP7_75t_R _1_ (
    .A(n1),
    .Y(y)
  );
endmodule
