// ============================================================================
// bdp_hist_pod.sv : three history banks with their write registers
// ============================================================================

module bdp_hist_pod #(
  parameter int POD = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             collecting,
  input  logic             detecting,

  input  logic             hw_en,
  input  logic [1:0]       hw_bank,
  input  logic [8:0]       hw_addr,
  input  logic             hw_half,
  input  logic [27:0]      hw_sample,

  input  logic [2:0]       rd_en,
  input  logic [8:0]       rd_addr,
  output logic [2:0][63:0] dout,

  input  logic             bist_active,
  input  logic             bist_en_macro,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic [2:0][1:0]  bist_data
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic        gclk;
  logic        clock_enable;
  logic        bank_clock_enable;

  logic        mouth_en;
  logic [1:0]  mouth_bank;
  logic [8:0]  mouth_addr;
  logic        mouth_half;
  logic [27:0] mouth_sample;

  logic [2:0]  bank_en;
  logic [8:0]  bank_addr;
  logic [27:0] bank_sample;
  logic        mask_high;
  logic        mask_low;

  logic [2:0]  macro_men;
  logic [2:0]  macro_wen;
  logic [2:0]  macro_ren;
  logic [8:0]  macro_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [2:0][63:0] bist_din;
  logic [63:0] bist_bm;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // Detection keeps every bank clocked and enabled, read or not, so that the
  // pods draw a steady supply current through the whole phase.
  assign bank_clock_enable = collecting || detecting || bist_active;
  assign clock_enable      = bank_clock_enable || !rst_n;

  bdp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Pod mouth
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mouth_en <= 1'b0;
    end else begin
      mouth_en <= hw_en && !bist_active;
    end
  end

  always_ff @(posedge gclk) begin
    mouth_bank   <= hw_bank;
    mouth_addr   <= hw_addr;
    mouth_half   <= hw_half;
    mouth_sample <= hw_sample;
  end

  // --------------------------------------------------------------------------
  // Bank write registers
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (!rst_n || bist_active) begin
      bank_en <= 3'b000;
    end else begin
      for (int index = 0; index < 3; index++) begin
        bank_en[index] <= mouth_en && (mouth_bank == 2'(index));
      end
    end
  end

  // One sample feeds both halves and the mask is two nets, which keeps the
  // number of distinct nets on the macro inputs low for hold repair.
  always_ff @(posedge gclk) begin
    bank_addr   <= mouth_addr;
    bank_sample <= mouth_sample;
    mask_high   <= mouth_half;
    mask_low    <= !mouth_half;
  end

  assign write_data = {4'd0, bank_sample, 4'd0, bank_sample};
  assign write_mask = {{32{mask_high}}, {32{mask_low}}};
  assign bist_din[0] = {32{bist_data[0]}};
  assign bist_din[1] = {32{bist_data[1]}};
  assign bist_din[2] = {32{bist_data[2]}};
  assign bist_bm    = {64{1'b1}};

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // Detection keeps every enable high, and the reads come from the lane flops
  assign macro_men  = detecting ? 3'b111 : bank_en;
  assign macro_wen  = detecting ? 3'b000 : bank_en;
  assign macro_ren  = detecting ? rd_en : 3'b000;
  assign macro_addr = detecting ? rd_addr : bank_addr;

  // Each pod holds the banks that carry its global numbers
  if (POD == 0) begin : g_banks
    bdp_sram_sp u_hist_0 (
      .clk       (clk),
      .clk_en    (bank_clock_enable),
      .scan_en   (scan_en),
      .men       (macro_men[0]),
      .wen       (macro_wen[0]),
      .ren       (macro_ren[0]),
      .addr      (macro_addr),
      .din       (write_data),
      .bm        (write_mask),
      .dout      (dout[0]),
      .bist_en   (bist_en_macro),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din[0]),
      .bist_bm   (bist_bm)
    );

    bdp_sram_sp u_hist_1 (
      .clk       (clk),
      .clk_en    (bank_clock_enable),
      .scan_en   (scan_en),
      .men       (macro_men[1]),
      .wen       (macro_wen[1]),
      .ren       (macro_ren[1]),
      .addr      (macro_addr),
      .din       (write_data),
      .bm        (write_mask),
      .dout      (dout[1]),
      .bist_en   (bist_en_macro),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din[1]),
      .bist_bm   (bist_bm)
    );

    bdp_sram_sp u_hist_2 (
      .clk       (clk),
      .clk_en    (bank_clock_enable),
      .scan_en   (scan_en),
      .men       (macro_men[2]),
      .wen       (macro_wen[2]),
      .ren       (macro_ren[2]),
      .addr      (macro_addr),
      .din       (write_data),
      .bm        (write_mask),
      .dout      (dout[2]),
      .bist_en   (bist_en_macro),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din[2]),
      .bist_bm   (bist_bm)
    );
  end else if (POD == 1) begin : g_banks
    bdp_sram_sp u_hist_3 (
      .clk       (clk),
      .clk_en    (bank_clock_enable),
      .scan_en   (scan_en),
      .men       (macro_men[0]),
      .wen       (macro_wen[0]),
      .ren       (macro_ren[0]),
      .addr      (macro_addr),
      .din       (write_data),
      .bm        (write_mask),
      .dout      (dout[0]),
      .bist_en   (bist_en_macro),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din[0]),
      .bist_bm   (bist_bm)
    );

    bdp_sram_sp u_hist_4 (
      .clk       (clk),
      .clk_en    (bank_clock_enable),
      .scan_en   (scan_en),
      .men       (macro_men[1]),
      .wen       (macro_wen[1]),
      .ren       (macro_ren[1]),
      .addr      (macro_addr),
      .din       (write_data),
      .bm        (write_mask),
      .dout      (dout[1]),
      .bist_en   (bist_en_macro),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din[1]),
      .bist_bm   (bist_bm)
    );

    bdp_sram_sp u_hist_5 (
      .clk       (clk),
      .clk_en    (bank_clock_enable),
      .scan_en   (scan_en),
      .men       (macro_men[2]),
      .wen       (macro_wen[2]),
      .ren       (macro_ren[2]),
      .addr      (macro_addr),
      .din       (write_data),
      .bm        (write_mask),
      .dout      (dout[2]),
      .bist_en   (bist_en_macro),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din[2]),
      .bist_bm   (bist_bm)
    );
  end else if (POD == 2) begin : g_banks
    bdp_sram_sp u_hist_6 (
      .clk       (clk),
      .clk_en    (bank_clock_enable),
      .scan_en   (scan_en),
      .men       (macro_men[0]),
      .wen       (macro_wen[0]),
      .ren       (macro_ren[0]),
      .addr      (macro_addr),
      .din       (write_data),
      .bm        (write_mask),
      .dout      (dout[0]),
      .bist_en   (bist_en_macro),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din[0]),
      .bist_bm   (bist_bm)
    );

    bdp_sram_sp u_hist_7 (
      .clk       (clk),
      .clk_en    (bank_clock_enable),
      .scan_en   (scan_en),
      .men       (macro_men[1]),
      .wen       (macro_wen[1]),
      .ren       (macro_ren[1]),
      .addr      (macro_addr),
      .din       (write_data),
      .bm        (write_mask),
      .dout      (dout[1]),
      .bist_en   (bist_en_macro),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din[1]),
      .bist_bm   (bist_bm)
    );

    bdp_sram_sp u_hist_8 (
      .clk       (clk),
      .clk_en    (bank_clock_enable),
      .scan_en   (scan_en),
      .men       (macro_men[2]),
      .wen       (macro_wen[2]),
      .ren       (macro_ren[2]),
      .addr      (macro_addr),
      .din       (write_data),
      .bm        (write_mask),
      .dout      (dout[2]),
      .bist_en   (bist_en_macro),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din[2]),
      .bist_bm   (bist_bm)
    );
  end else if (POD == 3) begin : g_banks
    bdp_sram_sp u_hist_9 (
      .clk       (clk),
      .clk_en    (bank_clock_enable),
      .scan_en   (scan_en),
      .men       (macro_men[0]),
      .wen       (macro_wen[0]),
      .ren       (macro_ren[0]),
      .addr      (macro_addr),
      .din       (write_data),
      .bm        (write_mask),
      .dout      (dout[0]),
      .bist_en   (bist_en_macro),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din[0]),
      .bist_bm   (bist_bm)
    );

    bdp_sram_sp u_hist_10 (
      .clk       (clk),
      .clk_en    (bank_clock_enable),
      .scan_en   (scan_en),
      .men       (macro_men[1]),
      .wen       (macro_wen[1]),
      .ren       (macro_ren[1]),
      .addr      (macro_addr),
      .din       (write_data),
      .bm        (write_mask),
      .dout      (dout[1]),
      .bist_en   (bist_en_macro),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din[1]),
      .bist_bm   (bist_bm)
    );

    bdp_sram_sp u_hist_11 (
      .clk       (clk),
      .clk_en    (bank_clock_enable),
      .scan_en   (scan_en),
      .men       (macro_men[2]),
      .wen       (macro_wen[2]),
      .ren       (macro_ren[2]),
      .addr      (macro_addr),
      .din       (write_data),
      .bm        (write_mask),
      .dout      (dout[2]),
      .bist_en   (bist_en_macro),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din[2]),
      .bist_bm   (bist_bm)
    );
  end

endmodule
