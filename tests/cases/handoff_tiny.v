// One flop between two inverters, for the hand-off constraint check

module handoff_tiny (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_n;
  wire q_n;

  INVx1_ASAP7_75t_R u_in (.A(d), .Y(d_n));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d_n), .QN(q_n));
  INVx1_ASAP7_75t_R u_out (.A(q_n), .Y(q));
endmodule
