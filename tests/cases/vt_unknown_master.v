module gmp (core_clk, a, b, y);
  input core_clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_R u_gate (.A(a), .B(b), .Y(n1));
  NAND2xp5_ASAP7_75t_SRAM u_gate_sram (.A(n1), .B(b), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(core_clk), .D(n2), .QN(y));
endmodule
