// ============================================================================
// lane_solve_checks.sv : solve start check bound into the lane test
// ============================================================================

module lane_solve_checks (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic solve_idle
);

  // New beam finds solve idle
  a_start_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
      start |-> solve_idle
  );

endmodule

bind bdp_lane_solve lane_solve_checks u_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .start      (start),
  .solve_idle (state == STATE_IDLE)
);
