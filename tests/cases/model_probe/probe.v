module probe (input clk, input a, input b, input ci, output q, output q_carry);
  wire carry_n, sum_n, carry;
  FAx1_ASAP7_75t_R u_adder (.A(a), .B(b), .CI(ci), .CON(carry_n), .SN(sum_n));
  DFFHQNx1_ASAP7_75t_R u_sum (.CLK(clk), .D(sum_n), .QN(q));
  INVx3_ASAP7_75t_R u_load_0 (.A(carry_n), .Y(carry));
  INVx3_ASAP7_75t_R u_load_1 (.A(carry_n), .Y());
  INVx3_ASAP7_75t_R u_load_2 (.A(carry_n), .Y());
  DFFHQNx1_ASAP7_75t_R u_carry (.CLK(clk), .D(carry), .QN(q_carry));
endmodule
