// ============================================================================
// bdp_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module bdp_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic rst_sync_n;

  // Assertion is synchronized as well as release, so that no register sees
  // the reset change between clock edges.
  bdp_sync #(.WIDTH(1), .STAGES(2)) u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (rst_sync_n)
  );

  // Scan controls the reset directly from its pin
  sg13g2_mux2_2 u_bypass (
    .A0 (rst_sync_n),
    .A1 (rst_pin_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
