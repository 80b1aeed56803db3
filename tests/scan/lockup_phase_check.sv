// -----------------------------------------------------------------------------
// lockup_phase_check.sv : lockup latch output moves only while clk is low
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// A lockup latch is transparent while clk is low, so its output never moves
// while the clk pin of the cluster is high. Bound to the latch cell, this
// tells the polarity of each latch apart even in a simulation without delays,
// where a latch of the other polarity shifts the same bits.
module lockup_phase_check (
  input logic latch_q
);

  int unsigned faults;

  initial faults = 0;

  always @(latch_q) begin
    floe_cluster_shift_tb.latch_moves++;
    if ($realtime > 0.0 && floe_cluster_shift_tb.clk === 1'b1) begin
      faults++;
      if (faults <= 3)
        $error("SCAN SHIFT FAIL: lockup latch %m changed to %b at %0.3f ns while clk was high", latch_q, $realtime);
    end
  end

  final if (faults > 3) $display("%m: %0d changes while clk was high", faults);

endmodule
