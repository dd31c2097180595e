// ============================================================================
// bdp_framer.sv : report pass, frame assembly and output clock
// ============================================================================

// Enables of the table and the clock gate clear synchronously, the other
// registers asynchronously, as the reset rules require.
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off SYMRSVDWORD */

module bdp_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        report_start,
  input  logic        abort,
  input  logic        hdr_framing,
  input  logic        hdr_overrun,
  input  logic        hdr_overflow,

  output logic        detb_en,
  output logic [7:0]  detb_addr,
  input  logic [31:0] det_q,

  output logic        rep_valid,
  output logic [7:0]  rep_beam,
  output logic [31:0] rep_entry,

  output logic        report_done,

  output logic        out_clk_div,
  output logic        out_valid,
  output logic        out_last,
  output logic [15:0] out_data
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam logic [2:0] DEPTH     = 3'd4;
  localparam logic [9:0] LAST_WORD = 10'd512;

  // --------------------------------------------------------------------------
  // Output clock divider
  // --------------------------------------------------------------------------

  // The divider runs on the free clock, so out_clk keeps toggling while the
  // rest of the framer is gated off.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_clk_div <= 1'b0;
    end else begin
      out_clk_div <= ~out_clk_div;
    end
  end

  logic word_edge;

  assign word_edge = out_clk_div;

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------

  logic       running;
  logic       finish;
  logic [9:0] word_index;

  assign finish = running && word_edge && (word_index == LAST_WORD + 10'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (abort || finish) begin
      running <= 1'b0;
    end else if (report_start) begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_done <= 1'b0;
    end else begin
      report_done <= finish;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // The enable stays high one cycle after the frame ends, so that the gated
  // registers see running low once and return to their idle state.
  logic clock_on;
  logic clock_enable;
  logic gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_on <= 1'b0;
    end else begin
      clock_on <= report_start || running || out_valid;
    end
  end

  // The clock also runs in reset, so that every gated register is cleared
  // even when the reset level arrives without an edge.
  assign clock_enable = clock_on || !rst_n;

  bdp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Detection buffer reads
  // --------------------------------------------------------------------------

  logic [8:0] read_count;
  logic       read_stage1;
  logic       read_stage2;
  logic [2:0] fill;
  logic [2:0] pending;
  logic       issue;

  assign pending = fill + {2'b00, detb_en} + {2'b00, read_stage1} + {2'b00, read_stage2};
  assign issue   = running && !abort && !read_count[8] && (pending < DEPTH);

  // Read enable on the free clock with synchronous clear, so that reset
  // always reaches it even while the gated clock is stopped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detb_en <= 1'b0;
    end else begin
      detb_en <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      detb_addr <= read_count[7:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_count  <= '0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else if (!running) begin
      read_count  <= '0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      if (issue) begin
        read_count <= read_count + 9'd1;
      end
      read_stage1 <= detb_en;
      read_stage2 <= read_stage1;
    end
  end

  // --------------------------------------------------------------------------
  // Entry buffer
  // --------------------------------------------------------------------------

  logic [31:0] entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        push;
  logic        pop;
  logic [31:0] head;

  assign push = running && read_stage2;
  assign head = entry[read_pointer];

  always_ff @(posedge gclk) begin
    if (push) begin
      entry[write_pointer] <= det_q;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else if (!running) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill + {2'b00, push} - {2'b00, pop};
    end
  end

  // --------------------------------------------------------------------------
  // Entries to the tracker
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rep_valid <= 1'b0;
      rep_beam  <= '0;
    end else if (!running) begin
      rep_valid <= 1'b0;
      rep_beam  <= '0;
    end else begin
      rep_valid <= push && !abort;
      if (rep_valid) begin
        rep_beam <= rep_beam + 8'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (push) begin
      rep_entry <= det_q;
    end
  end

  // --------------------------------------------------------------------------
  // Frame words
  // --------------------------------------------------------------------------

  // Words advance only at the core edge at which out_clk falls. The header
  // waits for the first entry, after which the buffer stays ahead of the
  // output because reads run four times faster than words are taken.
  logic       advance;
  logic [7:0] ping_count;

  assign advance = running && !abort && word_edge
                && (word_index <= LAST_WORD)
                && ((word_index != 0) || (fill != 0));
  assign pop     = advance && (word_index != 0) && !word_index[0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (!running) begin
      word_index <= '0;
    end else if (advance) begin
      word_index <= word_index + 10'd1;
    end
  end

  // The output registers stay on the free clock with the divider, so that the
  // output clock and data leave from one clock branch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_data  <= '0;
    end else if (word_edge) begin
      if (advance) begin
        out_valid <= 1'b1;
        out_last  <= (word_index == LAST_WORD);
        if (word_index == 0) begin
          out_data <= {ping_count, 5'b00000, hdr_overflow, hdr_overrun, hdr_framing};
        end else if (word_index[0]) begin
          out_data <= head[15:0];
        end else begin
          out_data <= head[31:16];
        end
      end else if (!running || abort || (word_index > LAST_WORD)) begin
        out_valid <= 1'b0;
        out_last  <= 1'b0;
        out_data  <= '0;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ping_count <= '0;
    end else if (finish) begin
      ping_count <= ping_count + 8'd1;
    end
  end

endmodule
