module moresca_trk (a, b, y);
 input a;
 input b;
 output y;
 wire q_a;
 wire q_b;
 wire both;
 sg13g2_dfrbpq_1 reg_a  (.Q(q_a), .CLK(a), .D(a), .RESET_B(b));
 sg13g2_dfrbpq_1 reg_b  (.Q(q_b), .CLK(a), .D(b), .RESET_B(b));
 sg13g2_and2_1 gate_and (.X(both), .A(q_a), .B(q_b));
 sg13g2_buf_1 gate_out (.X(y), .A(both));
endmodule
