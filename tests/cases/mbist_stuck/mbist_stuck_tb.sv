// The memory test harness with bit 131 of word 45 stuck at 0 in slice 5's write-back SRAM
module mbist_stuck_tb;
  mbist_netlist_tb bench ();

  // The bit is cleared again at every falling edge, so a write of 1 never survives to a read.
  // A read never follows a write of the same word within half a cycle.
  always @(negedge bench.clk) begin
    bench.dut.\g_column[2].g_slice[1].u_slice .\u_data.u_sram.u_ram .mem[45][131] = 1'b0;
  end
endmodule
