// ============================================================================
// bdp_mbist_collar.sv : read capture and compare for one macro
// ============================================================================

module bdp_mbist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             capture,
  input  logic             check,
  input  logic [1:0]       background,
  input  logic [WIDTH-1:0] dout,
  output logic             fail
);

  logic [WIDTH-1:0] captured;
  logic [1:0]       expected_1;
  logic [1:0]       expected_2;

  // Even and odd background bits of the read in flight, kept in each collar
  // so that no single flop feeds every compare on the die
  always_ff @(posedge clk) begin
    expected_1 <= background;
    expected_2 <= expected_1;
  end

  // Capture next to the macro
  always_ff @(posedge clk) begin
    if (capture) begin
      captured <= dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (check && (captured != {(WIDTH/2){expected_2}})) begin
      fail <= 1'b1;
    end
  end

endmodule
