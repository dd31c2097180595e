// ============================================================================
// mbist_tb.sv : memory BIST on the kit SRAM models
// ============================================================================

`timescale 1ns / 1ps

module mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_en_sync = 1'b0;
  logic functional_idle = 1'b0;

  logic             bist_active;
  logic             bist_done;
  logic             bist_fail;
  logic [13:0]      bist_pass;
  logic             hist_bist_en;
  logic             hist_bist_men;
  logic             hist_bist_wen;
  logic             hist_bist_ren;
  logic [8:0]       hist_bist_addr;
  logic [11:0][1:0] hist_bist_data;
  logic [11:0][63:0] hist_macro_dout;
  logic [11:0][63:0] hist_dout;
  logic             tbl_bist_en;
  logic             a_bist_men;
  logic             a_bist_wen;
  logic [7:0]       a_bist_addr;
  logic [1:0]       a_bist_data;
  logic             b_bist_men;
  logic             b_bist_ren;
  logic [7:0]       b_bist_addr;
  logic [31:0]      win_dout;
  logic [31:0]      det_macro_dout;
  logic [31:0]      det_dout;

  int errors = 0;

  always #4.3475 clk = ~clk;

  // --------------------------------------------------------------------------
  // Design and macros
  // --------------------------------------------------------------------------

  bdp_mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .bist_en_sync    (bist_en_sync),
    .functional_idle (functional_idle),
    .bist_active     (bist_active),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_pass       (bist_pass),
    .hist_bist_en    (hist_bist_en),
    .hist_bist_men   (hist_bist_men),
    .hist_bist_wen   (hist_bist_wen),
    .hist_bist_ren   (hist_bist_ren),
    .hist_bist_addr  (hist_bist_addr),
    .hist_bist_data  (hist_bist_data),
    .hist_dout       (hist_dout),
    .tbl_bist_en     (tbl_bist_en),
    .a_bist_men      (a_bist_men),
    .a_bist_wen      (a_bist_wen),
    .a_bist_addr     (a_bist_addr),
    .a_bist_data     (a_bist_data),
    .b_bist_men      (b_bist_men),
    .b_bist_ren      (b_bist_ren),
    .b_bist_addr     (b_bist_addr),
    .win_dout        (win_dout),
    .det_dout        (det_dout)
  );

  // The pods and the core replicate the even and odd background bits
  for (genvar bank = 0; bank < 12; bank++) begin : g_hist
    bdp_sram_sp u_hist (
      .clk       (clk),
      .clk_en    (1'b1),
      .scan_en   (1'b0),
      .men       (1'b0),
      .wen       (1'b0),
      .ren       (1'b0),
      .addr      (9'd0),
      .din       (64'd0),
      .bm        (64'd0),
      .dout      (hist_macro_dout[bank]),
      .bist_en   (hist_bist_en),
      .bist_men  (hist_bist_men),
      .bist_wen  (hist_bist_wen),
      .bist_ren  (hist_bist_ren),
      .bist_addr (hist_bist_addr),
      .bist_din  ({32{hist_bist_data[bank]}}),
      .bist_bm   ({64{1'b1}})
    );
  end

  bdp_sram_tp u_win_tbl (
    .clk         (clk),
    .clk_en      (1'b1),
    .scan_en     (1'b0),
    .a_men       (1'b0),
    .a_wen       (1'b0),
    .a_addr      (8'd0),
    .a_din       (32'd0),
    .a_bm        (32'd0),
    .b_men       (1'b0),
    .b_ren       (1'b0),
    .b_addr      (8'd0),
    .b_dout      (win_dout),
    .bist_en     (tbl_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  ({16{a_bist_data}}),
    .a_bist_bm   ({32{1'b1}}),
    .b_bist_men  (b_bist_men),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr)
  );

  bdp_sram_tp u_det_buf (
    .clk         (clk),
    .clk_en      (1'b1),
    .scan_en     (1'b0),
    .a_men       (1'b0),
    .a_wen       (1'b0),
    .a_addr      (8'd0),
    .a_din       (32'd0),
    .a_bm        (32'd0),
    .b_men       (1'b0),
    .b_ren       (1'b0),
    .b_addr      (8'd0),
    .b_dout      (det_macro_dout),
    .bist_en     (tbl_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  ({16{a_bist_data}}),
    .a_bist_bm   ({32{1'b1}}),
    .b_bist_men  (b_bist_men),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr)
  );

  // --------------------------------------------------------------------------
  // Planted bridges
  // --------------------------------------------------------------------------

  // Two neighbouring bit lines shorted together read back as the AND (history
  // bank) or the OR (detection buffer) of the two bits. Solid backgrounds
  // write both bits equal, so only the checkerboard can see the short.
  localparam int BRIDGE_BANK = 5;
  localparam int BRIDGE_BIT  = 10;
  localparam int DET_BIT     = 20;

  logic hist_bridge = 1'b0;
  logic det_bridge  = 1'b0;

  always_comb begin
    hist_dout = hist_macro_dout;
    det_dout  = det_macro_dout;
    if (hist_bridge) begin
      hist_dout[BRIDGE_BANK][BRIDGE_BIT]   = &hist_macro_dout[BRIDGE_BANK][BRIDGE_BIT+1:BRIDGE_BIT];
      hist_dout[BRIDGE_BANK][BRIDGE_BIT+1] = &hist_macro_dout[BRIDGE_BANK][BRIDGE_BIT+1:BRIDGE_BIT];
    end
    if (det_bridge) begin
      det_dout[DET_BIT]   = |det_macro_dout[DET_BIT+1:DET_BIT];
      det_dout[DET_BIT+1] = |det_macro_dout[DET_BIT+1:DET_BIT];
    end
  end

  // --------------------------------------------------------------------------
  // Expected sequence
  // --------------------------------------------------------------------------

  // Operation number of a run, from 0: March C- with the solid background,
  // then again with the checkerboard
  localparam int PASS_OPS   = 10 * 512;
  localparam int RUN_OPS    = 2 * PASS_OPS;
  localparam int SOLID_DONE = PASS_OPS + 512;

  typedef struct packed {
    logic       read;
    logic [8:0] addr;
    logic [1:0] background;
  } march_op_t;

  function automatic march_op_t march_op(int number);
    march_op_t op;
    int        step;
    int        element;
    int        word;
    logic      second;
    logic      data;
    logic      checkerboard;

    checkerboard = (number >= PASS_OPS);
    step         = number % PASS_OPS;
    if (step < 512) begin
      element = 0;
      word    = step;
      second  = 1'b1;
    end else if (step < 4608) begin
      element = 1 + (step - 512) / 1024;
      word    = ((step - 512) % 1024) / 2;
      second  = ((step - 512) % 2) == 1;
    end else begin
      element = 5;
      word    = step - 4608;
      second  = 1'b0;
    end
    data             = (element >= 1) && (element <= 4) && (second ^ ((element == 2) || (element == 4)));
    op.read          = !second || (element == 5);
    op.addr          = ((element == 3) || (element == 4)) ? 9'(511 - word) : 9'(word);
    op.background[0] = data ^ (checkerboard && (op.addr[0] ^ op.addr[2]));
    op.background[1] = data ^ (checkerboard && !(op.addr[0] ^ op.addr[2]));
    return op;
  endfunction

  // --------------------------------------------------------------------------
  // Entry and exit checks
  // --------------------------------------------------------------------------

  logic        any_enable;
  logic        any_enable_past;
  logic        macro_en_past;
  logic        check_after;
  int          op_count;
  march_op_t   expected_op;
  logic [13:0] solid_fail;

  assign any_enable = hist_bist_men || hist_bist_wen || hist_bist_ren ||
                      a_bist_men || a_bist_wen || b_bist_men || b_bist_ren;

  always @(posedge clk) begin
    // Enables low in the cycle before and after a BIST enable change
    if (check_after && any_enable) begin
      $error("macro enable high in the cycle after a BIST enable change");
      errors++;
    end
    check_after     <= 1'b0;
    if (hist_bist_en != macro_en_past) begin
      if (any_enable_past) begin
        $error("macro enable high in the cycle before a BIST enable change");
        errors++;
      end
      check_after <= 1'b1;
    end
    if (hist_bist_en != tbl_bist_en) begin
      $error("history and table BIST enables differ");
      errors++;
    end
    if (any_enable && !hist_bist_en) begin
      $error("macro enable high with the BIST enable low");
      errors++;
    end
    if (hist_bist_en && !functional_idle) begin
      $error("BIST enable high while the core is not idle");
      errors++;
    end
    // Every operation against the expected sequence, on both table ports
    if (hist_bist_men) begin
      expected_op = march_op(op_count);
      if ((op_count >= RUN_OPS) || (hist_bist_ren !== expected_op.read) ||
          (hist_bist_wen !== !expected_op.read) || (hist_bist_addr !== expected_op.addr) ||
          (hist_bist_data !== {12{expected_op.background}})) begin
        $error("operation %0d: read %b address %0d data %h, expected read %b address %0d background %b",
               op_count, hist_bist_ren, hist_bist_addr, hist_bist_data,
               expected_op.read, expected_op.addr, expected_op.background);
        errors++;
      end
      if ((a_bist_wen !== (!expected_op.read && !expected_op.addr[8])) ||
          (b_bist_ren !== (expected_op.read && !expected_op.addr[8])) ||
          (!expected_op.addr[8] && ((a_bist_addr !== expected_op.addr[7:0]) ||
                                    (b_bist_addr !== expected_op.addr[7:0]) ||
                                    (a_bist_data !== expected_op.background)))) begin
        $error("operation %0d: table ports wrong", op_count);
        errors++;
      end
      op_count <= op_count + 1;
    end

    // Verdict of the solid pass alone, taken at the first checkerboard read,
    // when every solid read has been compared and no checkerboard read has
    if (hist_bist_men && (op_count == SOLID_DONE)) begin
      solid_fail <= u_mbist.fail;
    end
    any_enable_past <= any_enable;
    macro_en_past   <= hist_bist_en;
  end

  initial begin
    check_after     = 1'b0;
    any_enable_past = 1'b0;
    macro_en_past   = 1'b0;
    op_count        = 0;
  end

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic run_bist(input logic [13:0] expected_pass, input logic [13:0] solid_pass,
                         input string name);
    int   cycles;
    logic fail_seen;

    op_count   = 0;
    solid_fail = 'x;
    @(posedge clk);
    bist_en_sync <= 1'b1;
    repeat (2) @(posedge clk);
    if (!bist_active) begin
      $error("%s: bist_active did not rise", name);
      errors++;
    end

    // The core takes a few cycles to stop its ping
    repeat (7) @(posedge clk);
    if (hist_bist_en) begin
      $error("%s: BIST enable rose before the core was idle", name);
      errors++;
    end
    functional_idle <= 1'b1;

    cycles = 0;
    while (!bist_done && (cycles < 16000)) begin
      @(posedge clk);
      cycles++;
    end
    if (!bist_done) begin
      $error("%s: bist_done did not rise", name);
      errors++;
    end
    if (op_count != RUN_OPS) begin
      $error("%s: %0d history operations, expected %0d", name, op_count, RUN_OPS);
      errors++;
    end
    if (~solid_fail !== solid_pass) begin
      $error("%s: pass bits %h after the solid pass, expected %h", name, ~solid_fail, solid_pass);
      errors++;
    end
    if (bist_pass !== expected_pass) begin
      $error("%s: pass bits %h, expected %h", name, bist_pass, expected_pass);
      errors++;
    end
    fail_seen = bist_fail;
    if (bist_fail !== (expected_pass != 14'h3FFF)) begin
      $error("%s: bist_fail %b", name, bist_fail);
      errors++;
    end

    // Done and fail hold until bist_en falls
    repeat (50) @(posedge clk);
    if (!bist_done || (bist_fail !== (expected_pass != 14'h3FFF)) || !bist_active) begin
      $error("%s: done or fail did not hold", name);
      errors++;
    end
    bist_en_sync <= 1'b0;
    repeat (3) @(posedge clk);
    if (bist_done || bist_fail || bist_active) begin
      $error("%s: done, fail or active still high after bist_en fell", name);
      errors++;
    end
    if (bist_pass !== expected_pass) begin
      $error("%s: pass bits not kept after exit", name);
      errors++;
    end
    functional_idle <= 1'b0;
    $display("%s: %0d cycles, pass %h after the solid pass, pass %h at the end, fail %b",
             name, cycles, ~solid_fail, bist_pass, fail_seen);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    if (bist_active || hist_bist_en || (bist_pass != 14'd0)) begin
      $error("reset state wrong");
      errors++;
    end

    // Fault free
    run_bist(14'h3FFF, 14'h3FFF, "clean");

    // Stuck bit in one history bank
    force g_hist[7].u_hist.dout[13] = 1'b0;
    run_bist(14'h3FFF & ~(14'd1 << 7), 14'h3FFF & ~(14'd1 << 7), "hist_7 bit 13 stuck at 0");
    release g_hist[7].u_hist.dout[13];

    // Stuck bit in the detection buffer
    force u_det_buf.b_dout[30] = 1'b1;
    run_bist(14'h3FFF & ~(14'd1 << 13), 14'h3FFF & ~(14'd1 << 13), "det_buf bit 30 stuck at 1");
    release u_det_buf.b_dout[30];

    // Stuck bit in the window table
    force u_win_tbl.b_dout[0] = 1'b0;
    run_bist(14'h3FFF & ~(14'd1 << 12), 14'h3FFF & ~(14'd1 << 12), "win_tbl bit 0 stuck at 0");
    release u_win_tbl.b_dout[0];

    // Bridges, which the solid pass misses and the checkerboard finds
    hist_bridge = 1'b1;
    run_bist(14'h3FFF & ~(14'd1 << BRIDGE_BANK), 14'h3FFF, "hist_5 bits 10 and 11 bridged (AND)");
    hist_bridge = 1'b0;
    det_bridge  = 1'b1;
    run_bist(14'h3FFF & ~(14'd1 << 13), 14'h3FFF, "det_buf bits 20 and 21 bridged (OR)");
    det_bridge  = 1'b0;

    // Clean again after the faults
    run_bist(14'h3FFF, 14'h3FFF, "clean again");

    // bist_en falls in mid-run
    op_count = 0;
    bist_en_sync    <= 1'b1;
    functional_idle <= 1'b1;
    repeat (1000) @(posedge clk);
    bist_en_sync <= 1'b0;
    repeat (10) @(posedge clk);
    if (bist_active || bist_done || hist_bist_en || any_enable || (bist_pass != 14'd0)) begin
      $error("abort: BIST did not stop cleanly");
      errors++;
    end

    if (errors == 0) begin
      $display("mbist_tb: 1 passed, 0 failed");
    end else begin
      $display("mbist_tb: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "mbist_tb failed");
    end
    $finish;
  end

endmodule
