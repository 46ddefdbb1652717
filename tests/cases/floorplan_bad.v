module moresca_trk (clk);
  input clk;
  sg13g2_sdfrbpq_1 flop_a (.CLK(clk));
  RM_IHPSG13_1P_512x32_c2_bm_bist ring (.A_CLK(clk));
endmodule
