// ============================================================================
// bdp_scan_out_mux.sv : scan output multiplexer ahead of a data pad
// ============================================================================

module bdp_scan_out_mux (
  input  logic functional,
  input  logic scan_out,
  input  logic test_mode,
  output logic pad_out
);

  // The chain's last flop is joined to A1 after stitching
  sg13g2_mux2_1 u_cell (
    .A0 (functional),
    .A1 (scan_out),
    .S  (test_mode),
    .X  (pad_out)
  );

endmodule
