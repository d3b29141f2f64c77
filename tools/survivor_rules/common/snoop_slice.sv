  // Slice ports in the proofs
  // The clock runs ungated, and the reset register is set on the first cycle.
  logic first_cycle = 1'b1;

  always_ff @(posedge gated_clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    assume (clk_en);
    assume (!test_mode);
    if (first_cycle) begin
      assume (reset);
    end
  end
