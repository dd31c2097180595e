// ============================================================================
// framer_checks.sv : framer buffer checks bound into unit tests
// ============================================================================

module framer_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       running,
  input logic       word_edge,
  input logic [9:0] word_index,
  input logic [8:0] read_count,
  input logic [2:0] fill,
  input logic       push,
  input logic       pop
);

  localparam logic [2:0] DEPTH     = 3'd4;
  localparam logic [9:0] LAST_WORD = 10'd512;

  // A word after the header must always find its entry in the buffer
  assert property (@(posedge clk) disable iff (!rst_n)
    (running && word_edge && (word_index != 0) && (word_index <= LAST_WORD)) |-> (fill != 0))
    else $error("framer buffer empty at word %0d", word_index);

  assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (fill < DEPTH) || pop)
    else $error("framer buffer overflow");

  assert property (@(posedge clk) disable iff (!rst_n)
    $rose(running) |-> (word_index == 0) && (read_count == 0) && (fill == 0))
    else $error("framer state not idle at frame start");

endmodule

bind bdp_framer framer_checks u_checks (.*);
