// ============================================================================
// fifo_sync_model.sv : synchronizer model with random resolution delay
// ============================================================================

// Stands in for bdp_sync in the FIFO testbench. A bit that changed in the
// last 40% of the clock period before an edge may be taken one cycle late, as
// a first stage that went metastable and resolved to the old value would. Two
// synchronizers can then disagree by a cycle, while each still shows a value
// its source once held.
module bdp_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];
  logic [WIDTH-1:0] d_last;
  int               last_bit = 0;
  logic             held = 1'b0;
  realtime          change_time = 0.0;
  realtime          edge_time = 0.0;
  realtime          period = 1.0;

  always @(d) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (d[bit_index] !== d_last[bit_index]) begin
        last_bit    = bit_index;
        change_time = $realtime;
      end
    end
    d_last = d;
  end

  always_ff @(posedge clk) begin
    logic [WIDTH-1:0] taken;
    taken     = d;
    period    = $realtime - edge_time;
    edge_time = $realtime;
    held     <= 1'b0;
    if (!held && d[last_bit] !== stage[0][last_bit] && ($realtime - change_time) < 0.4 * period &&
        $urandom_range(1, 0) == 0) begin
      taken[last_bit] = stage[0][last_bit];
      held <= 1'b1;
    end
    stage[0] <= taken;
    for (int index = 1; index < STAGES; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
