module short (input a, output y);
  INVx1_ASAP7_75t_R _101_ (.A(a), .Y(y));
endmodule
