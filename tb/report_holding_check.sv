// Report holding register check

module report_holding_check (
  input logic clk,
  input logic reset_n,
  input logic readback_valid,
  input logic holding_valid
);

  // Arm at the first internal reset
  // Flops start random in a two-state simulator, so nothing is judged before the reset has acted.
  bit armed = 1'b0;

  always @(negedge reset_n)
    armed <= 1'b1;

  // Load holding_data only while it is empty
  // Every readback_valid loads the register, and only the decoder's wait for readback_ready keeps a held word safe.
  assert property (@(posedge clk) disable iff (!armed || !reset_n) !(readback_valid && holding_valid))
    else $error("report: holding_data loads a readback word while holding_valid is high");

endmodule

bind report report_holding_check u_holding_check (
  .clk            (clk),
  .reset_n        (reset_n),
  .readback_valid (readback_valid),
  .holding_valid  (holding_valid)
);
