// ============================================================================
// bdp_clock_buf.sv : clock buffer at a generated clock's source
// ============================================================================

module bdp_clock_buf (
  input  logic clk,
  output logic clk_out
);

  sg13g2_buf_4 u_cell (
    .A (clk),
    .X (clk_out)
  );

endmodule
