// Two hold buffers, the second in front of a flop on a clock that the constraints never define
module hold_groups_bad (clk, test_clk, enable, data, scan_en, result);
  input clk;
  input test_clk;
  input enable;
  input data;
  input scan_en;
  output result;

  wire gated;
  wire held;
  wire held_stray;
  wire captured;
  wire stray;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
  BUFx2_ASAP7_75t_R hold1 (.A(data), .Y(held));
  SDFHx1_ASAP7_75t_R capture (.CLK(gated), .D(held), .SE(scan_en), .SI(data), .QN(captured));
  BUFx2_ASAP7_75t_R hold2 (.A(data), .Y(held_stray));
  SDFHx1_ASAP7_75t_R stray_flop (.CLK(test_clk), .D(held_stray), .SE(scan_en), .SI(captured), .QN(stray));
  BUFx2_ASAP7_75t_R output1 (.A(stray), .Y(result));
endmodule
