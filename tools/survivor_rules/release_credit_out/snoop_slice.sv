  // Host rule
  // The top returns a release credit only for a release that has left on rel_valid.
  logic [1:0] credits_unreturned;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      credits_unreturned <= '0;
    end else begin
      credits_unreturned <= credits_unreturned + 2'(rel_valid) - 2'(rel_credit);
    end
  end

  host_credit_earned: assume property (@(posedge gated_clk) disable iff (reset) rel_credit -> credits_unreturned != '0);
