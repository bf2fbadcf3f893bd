module probe_top (input clk, input a, input b, input ci, output q, output q_carry);
  probe u_probe (.clk(clk), .a(a), .b(b), .ci(ci), .q(q), .q_carry(q_carry));
endmodule
