// ============================================================================
// tracker_checks.sv : tracker entry order checks bound into unit tests
// ============================================================================

module tracker_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       rep_valid,
  input logic [7:0] rep_beam,
  input logic       busy
);

  assert property (@(posedge clk) disable iff (!rst_n)
    rep_valid |-> busy)
    else $error("tracker entry outside the report pass");

  assert property (@(posedge clk) disable iff (!rst_n)
    (rep_valid && $past(rep_valid)) |-> (rep_beam == $past(rep_beam) + 8'd1))
    else $error("tracker entries out of order");

endmodule

bind bdp_tracker tracker_checks u_checks (.*);
