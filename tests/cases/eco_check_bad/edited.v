module small (clk, rst_n, a, b, y);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  wire n1;
  wire q0;
  sg13g2_and2_1 g1 (.A(a), .B(q0), .X(n1));
  sg13g2_dfrbpq_1 \r0$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(b), .Q(q0));
  sg13g2_dfrbpq_1 \r1$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(n1), .Q(y));
endmodule
