// Bad input for scripts/check_constraints.tcl: flop f2 is clocked from the
// input other_clk, which no create_clock names, so check_setup reports one
// unclocked register pin and one unconstrained endpoint (f2/D). The check
// must fail on either.
module unclocked (
  input  clk,
  input  other_clk,
  input  d,
  output q
);
  wire q1;
  wire q1_n;
  wire q2_n;
  DFFHQNx1_ASAP7_75t_L f1 (.CLK(clk), .D(d), .QN(q1_n));
  INVx1_ASAP7_75t_L i1 (.A(q1_n), .Y(q1));
  DFFHQNx1_ASAP7_75t_L f2 (.CLK(other_clk), .D(q1), .QN(q2_n));
  assign q = q1;
endmodule
