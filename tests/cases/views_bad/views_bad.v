module views_bad (clk, d, q);
  input clk;
  input d;
  output q;
endmodule
