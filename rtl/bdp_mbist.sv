// ============================================================================
// bdp_mbist.sv : March C- memory BIST for history banks and tables
// ============================================================================

module bdp_mbist (
  input  logic             clk,
  // Enables take the reset as a synchronous clear, other registers as async
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             scan_en,
  input  logic             bist_en_sync,
  input  logic             functional_idle,
  output logic             bist_active,
  output logic             bist_done,
  output logic             bist_fail,
  output logic [13:0]      bist_pass,
  output logic             hist_bist_en,
  output logic             hist_bist_men,
  output logic             hist_bist_wen,
  output logic             hist_bist_ren,
  output logic [8:0]       hist_bist_addr,
  output logic [11:0][1:0] hist_bist_data,
  input  logic [11:0][63:0] hist_dout,
  output logic             tbl_bist_en,
  output logic             a_bist_men,
  output logic             a_bist_wen,
  output logic [7:0]       a_bist_addr,
  output logic [1:0]       a_bist_data,
  output logic             b_bist_men,
  output logic             b_bist_ren,
  output logic [7:0]       b_bist_addr,
  input  logic [31:0]      win_dout,
  input  logic [31:0]      det_dout
);

  // --------------------------------------------------------------------------
  // Entry, run and exit
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    BIST_OFF,
    BIST_WAIT,
    BIST_PRE,
    BIST_POST,
    BIST_RUN,
    BIST_DRAIN,
    BIST_DONE
  } bist_state_t;

  bist_state_t state;
  logic [1:0]  drain_count;
  logic        completed;
  logic        last_op;
  logic        op_valid;
  logic [13:0] fail;

  assign op_valid = (state == BIST_RUN) && bist_en_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= BIST_OFF;
      drain_count <= '0;
      completed   <= 1'b0;
      bist_done   <= 1'b0;
      bist_fail   <= 1'b0;
      bist_pass   <= '0;
    end else begin
      case (state)
        BIST_OFF : begin
          if (bist_en_sync) begin
            state <= BIST_WAIT;
          end
        end
        BIST_WAIT : begin
          if (!bist_en_sync) begin
            state <= BIST_OFF;
          end else if (functional_idle) begin
            state <= BIST_PRE;
          end
        end
        BIST_PRE : begin
          state     <= BIST_POST;
          completed <= 1'b0;
          bist_pass <= '0;
        end
        BIST_POST : begin
          state <= BIST_RUN;
        end
        BIST_RUN : begin
          if (!bist_en_sync) begin
            state       <= BIST_DRAIN;
            drain_count <= '0;
          end else if (last_op) begin
            state       <= BIST_DRAIN;
            drain_count <= '0;
            completed   <= 1'b1;
          end
        end
        BIST_DRAIN : begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            state <= BIST_DONE;
            if (completed && bist_en_sync) begin
              bist_done <= 1'b1;
              bist_fail <= |fail;
              bist_pass <= ~fail;
            end
          end
        end
        default : begin
          if (!bist_en_sync) begin
            state     <= BIST_OFF;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
          end
        end
      endcase
    end
  end

  // The macros' BIST enable changes only with every macro enable low in the
  // cycle before and the cycle after, since the macro must not switch its
  // port in an access. The drain gives four such cycles before the exit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active  <= 1'b0;
      hist_bist_en <= 1'b0;
      tbl_bist_en  <= 1'b0;
    end else begin
      if ((state == BIST_OFF) && bist_en_sync) begin
        bist_active <= 1'b1;
      end else if (((state == BIST_WAIT) || (state == BIST_DONE)) && !bist_en_sync) begin
        bist_active <= 1'b0;
      end
      if (state == BIST_PRE) begin
        hist_bist_en <= 1'b1;
        tbl_bist_en  <= 1'b1;
      end else if ((state == BIST_DRAIN) && (drain_count == 2'd3)) begin
        hist_bist_en <= 1'b0;
        tbl_bist_en  <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // March C- sequence
  // --------------------------------------------------------------------------

  // Elements: (w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) (r0), run
  // once with the solid background and once with the checkerboard
  logic [2:0] element;
  logic [8:0] count;
  logic       second_op;
  logic       checkerboard;
  logic       cell_parity;
  logic       two_ops;
  logic       pattern;
  logic       op_read;
  logic       op_data;
  logic       op_down;
  logic [8:0] op_addr;
  logic       op_table;
  logic [1:0] op_background;

  assign two_ops  = (element != 3'd0) && (element != 3'd5);
  assign pattern  = (element == 3'd2) || (element == 3'd4);
  assign op_read  = (element == 3'd5) || (two_ops && !second_op);
  assign op_data  = two_ops && (pattern ^ second_op);
  assign op_down  = (element == 3'd3) || (element == 3'd4);
  assign op_addr  = op_down ? ~count : count;
  assign op_table = !op_addr[8];
  assign last_op  = checkerboard && (element == 3'd5) && (count == 9'd511);

  // Even and odd data bits, which the checkerboard sets apart. The macros
  // take address bits 1 and 0 as the column within a bit and bit 2 up as the
  // row, so inverting on bits 0 and 2 also sets apart the cells next to each
  // other in one bit's columns and in neighbouring rows.
  assign cell_parity      = op_addr[0] ^ op_addr[2];
  assign op_background[0] = op_data ^ (checkerboard && cell_parity);
  assign op_background[1] = op_data ^ (checkerboard && !cell_parity);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element      <= '0;
      count        <= '0;
      second_op    <= 1'b0;
      checkerboard <= 1'b0;
    end else if (state == BIST_PRE) begin
      element      <= '0;
      count        <= '0;
      second_op    <= 1'b0;
      checkerboard <= 1'b0;
    end else if (op_valid) begin
      if (two_ops && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        count     <= count + 9'd1;
        if ((count == 9'd511) && (element == 3'd5)) begin
          element      <= 3'd0;
          checkerboard <= 1'b1;
        end else if (count == 9'd511) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // Macro enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_bist_men <= 1'b0;
      hist_bist_wen <= 1'b0;
      hist_bist_ren <= 1'b0;
      a_bist_men    <= 1'b0;
      a_bist_wen    <= 1'b0;
      b_bist_men    <= 1'b0;
      b_bist_ren    <= 1'b0;
    end else begin
      hist_bist_men <= op_valid;
      hist_bist_wen <= op_valid && !op_read;
      hist_bist_ren <= op_valid && op_read;
      a_bist_men    <= op_valid && op_table && !op_read;
      a_bist_wen    <= op_valid && op_table && !op_read;
      b_bist_men    <= op_valid && op_table && op_read;
      b_bist_ren    <= op_valid && op_table && op_read;
    end
  end

  // Address and background, with an even and an odd data flop for each
  // history bank, since one shared pair would drive 768 macro pins across the
  // die
  always_ff @(posedge clk) begin
    if (op_valid) begin
      hist_bist_addr <= op_addr;
      hist_bist_data <= {12{op_background}};
      a_bist_addr    <= op_addr[7:0];
      a_bist_data    <= op_background;
      b_bist_addr    <= op_addr[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Compare collars
  // --------------------------------------------------------------------------

  logic collar_clk;
  logic hist_read_1;
  logic hist_read_2;
  logic table_read_1;
  logic table_read_2;
  logic clear;

  bdp_clock_gate u_collar_gate (
    .clk     (clk),
    .enable  (bist_active),
    .scan_en (scan_en),
    .gclk    (collar_clk)
  );

  // Read data is valid after the edge that follows the read cycle, and the
  // collars capture it at the next edge and compare one cycle later.
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_read_1  <= 1'b0;
      hist_read_2  <= 1'b0;
      table_read_1 <= 1'b0;
      table_read_2 <= 1'b0;
    end else begin
      hist_read_1  <= hist_bist_ren;
      hist_read_2  <= hist_read_1;
      table_read_1 <= b_bist_ren;
      table_read_2 <= table_read_1;
    end
  end

  assign clear = (state == BIST_PRE);

  for (genvar bank = 0; bank < 12; bank++) begin : g_hist_collar
    bdp_mbist_collar #(.WIDTH(64)) u_collar (
      .clk        (collar_clk),
      .rst_n      (rst_n),
      .clear      (clear),
      .capture    (hist_read_1),
      .check      (hist_read_2),
      .background (hist_bist_data[bank]),
      .dout       (hist_dout[bank]),
      .fail       (fail[bank])
    );
  end

  bdp_mbist_collar #(.WIDTH(32)) u_win_collar (
    .clk        (collar_clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .capture    (table_read_1),
    .check      (table_read_2),
    .background (a_bist_data),
    .dout       (win_dout),
    .fail       (fail[12])
  );

  bdp_mbist_collar #(.WIDTH(32)) u_det_collar (
    .clk        (collar_clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .capture    (table_read_1),
    .check      (table_read_2),
    .background (a_bist_data),
    .dout       (det_dout),
    .fail       (fail[13])
  );

endmodule
