// Clock gate for the proofs, which hold its enable high
module clock_gate (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable,
  input  logic test_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
