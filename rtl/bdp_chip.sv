// ============================================================================
// bdp_chip.sv : chip top with the pad ring and the core
// ============================================================================

module bdp_chip (
  input  wire        core_clk,
  input  wire        rx_clk,
  input  wire        rx_valid,
  // The kit's pad model declares its pad inout, so lint takes a bus bit on it
  // as driven rather than read
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] rx_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        out_clk,
  output wire        out_valid,
  output wire        out_last,
  output wire [15:0] out_data,
  input  wire        ring_clk,
  input  wire        ring_cs_n,
  input  wire        ring_sdi,
  output wire        ring_sdo,
  input  wire        rst_core_n,
  input  wire        rst_rx_n,
  input  wire        rst_ring_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        bist_en,
  output wire        bist_done,
  output wire        bist_fail,
  output wire [4:0]  status,
  output wire [4:0]  obs
);

  // ---------------------------------------------------------------------------
  // Core side of the pads
  // ---------------------------------------------------------------------------

  logic        core_clk_core;
  logic        rx_clk_core;
  logic        rx_valid_core;
  logic        ring_clk_core;
  logic        ring_cs_n_core;
  logic        ring_sdi_core;
  logic        rst_core_n_core;
  logic        rst_rx_n_core;
  logic        rst_ring_n_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        bist_en_core;
  logic [31:0] rx_data_core;
  logic        out_clk_core;
  logic        out_valid_core;
  logic        out_last_core;
  logic        ring_sdo_core;
  logic        bist_done_core;
  logic        bist_fail_core;
  logic [15:0] out_data_core;
  logic [4:0]  status_core;
  logic [4:0]  obs_core;

  bdp_core u_core (
    .core_clk   (core_clk_core),
    .rx_clk     (rx_clk_core),
    .rx_valid   (rx_valid_core),
    .ring_clk   (ring_clk_core),
    .ring_cs_n  (ring_cs_n_core),
    .ring_sdi   (ring_sdi_core),
    .rst_core_n (rst_core_n_core),
    .rst_rx_n   (rst_rx_n_core),
    .rst_ring_n (rst_ring_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .bist_en    (bist_en_core),
    .rx_data    (rx_data_core),
    .out_clk    (out_clk_core),
    .out_valid  (out_valid_core),
    .out_last   (out_last_core),
    .ring_sdo   (ring_sdo_core),
    .bist_done  (bist_done_core),
    .bist_fail  (bist_fail_core),
    .out_data   (out_data_core),
    .status     (status_core),
    .obs        (obs_core)
  );

  // ---------------------------------------------------------------------------
  // Input pads
  // ---------------------------------------------------------------------------

  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_rx_clk (.pad(rx_clk), .p2c(rx_clk_core));
  sg13g2_IOPadIn u_pad_rx_valid (.pad(rx_valid), .p2c(rx_valid_core));
  sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_core));
  sg13g2_IOPadIn u_pad_ring_cs_n (.pad(ring_cs_n), .p2c(ring_cs_n_core));
  sg13g2_IOPadIn u_pad_ring_sdi (.pad(ring_sdi), .p2c(ring_sdi_core));
  sg13g2_IOPadIn u_pad_rst_core_n (.pad(rst_core_n), .p2c(rst_core_n_core));
  sg13g2_IOPadIn u_pad_rst_rx_n (.pad(rst_rx_n), .p2c(rst_rx_n_core));
  sg13g2_IOPadIn u_pad_rst_ring_n (.pad(rst_ring_n), .p2c(rst_ring_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_bist_en (.pad(bist_en), .p2c(bist_en_core));

  sg13g2_IOPadIn u_pad_rx_data_0 (.pad(rx_data[0]), .p2c(rx_data_core[0]));
  sg13g2_IOPadIn u_pad_rx_data_1 (.pad(rx_data[1]), .p2c(rx_data_core[1]));
  sg13g2_IOPadIn u_pad_rx_data_2 (.pad(rx_data[2]), .p2c(rx_data_core[2]));
  sg13g2_IOPadIn u_pad_rx_data_3 (.pad(rx_data[3]), .p2c(rx_data_core[3]));
  sg13g2_IOPadIn u_pad_rx_data_4 (.pad(rx_data[4]), .p2c(rx_data_core[4]));
  sg13g2_IOPadIn u_pad_rx_data_5 (.pad(rx_data[5]), .p2c(rx_data_core[5]));
  sg13g2_IOPadIn u_pad_rx_data_6 (.pad(rx_data[6]), .p2c(rx_data_core[6]));
  sg13g2_IOPadIn u_pad_rx_data_7 (.pad(rx_data[7]), .p2c(rx_data_core[7]));
  sg13g2_IOPadIn u_pad_rx_data_8 (.pad(rx_data[8]), .p2c(rx_data_core[8]));
  sg13g2_IOPadIn u_pad_rx_data_9 (.pad(rx_data[9]), .p2c(rx_data_core[9]));
  sg13g2_IOPadIn u_pad_rx_data_10 (.pad(rx_data[10]), .p2c(rx_data_core[10]));
  sg13g2_IOPadIn u_pad_rx_data_11 (.pad(rx_data[11]), .p2c(rx_data_core[11]));
  sg13g2_IOPadIn u_pad_rx_data_12 (.pad(rx_data[12]), .p2c(rx_data_core[12]));
  sg13g2_IOPadIn u_pad_rx_data_13 (.pad(rx_data[13]), .p2c(rx_data_core[13]));
  sg13g2_IOPadIn u_pad_rx_data_14 (.pad(rx_data[14]), .p2c(rx_data_core[14]));
  sg13g2_IOPadIn u_pad_rx_data_15 (.pad(rx_data[15]), .p2c(rx_data_core[15]));
  sg13g2_IOPadIn u_pad_rx_data_16 (.pad(rx_data[16]), .p2c(rx_data_core[16]));
  sg13g2_IOPadIn u_pad_rx_data_17 (.pad(rx_data[17]), .p2c(rx_data_core[17]));
  sg13g2_IOPadIn u_pad_rx_data_18 (.pad(rx_data[18]), .p2c(rx_data_core[18]));
  sg13g2_IOPadIn u_pad_rx_data_19 (.pad(rx_data[19]), .p2c(rx_data_core[19]));
  sg13g2_IOPadIn u_pad_rx_data_20 (.pad(rx_data[20]), .p2c(rx_data_core[20]));
  sg13g2_IOPadIn u_pad_rx_data_21 (.pad(rx_data[21]), .p2c(rx_data_core[21]));
  sg13g2_IOPadIn u_pad_rx_data_22 (.pad(rx_data[22]), .p2c(rx_data_core[22]));
  sg13g2_IOPadIn u_pad_rx_data_23 (.pad(rx_data[23]), .p2c(rx_data_core[23]));
  sg13g2_IOPadIn u_pad_rx_data_24 (.pad(rx_data[24]), .p2c(rx_data_core[24]));
  sg13g2_IOPadIn u_pad_rx_data_25 (.pad(rx_data[25]), .p2c(rx_data_core[25]));
  sg13g2_IOPadIn u_pad_rx_data_26 (.pad(rx_data[26]), .p2c(rx_data_core[26]));
  sg13g2_IOPadIn u_pad_rx_data_27 (.pad(rx_data[27]), .p2c(rx_data_core[27]));
  sg13g2_IOPadIn u_pad_rx_data_28 (.pad(rx_data[28]), .p2c(rx_data_core[28]));
  sg13g2_IOPadIn u_pad_rx_data_29 (.pad(rx_data[29]), .p2c(rx_data_core[29]));
  sg13g2_IOPadIn u_pad_rx_data_30 (.pad(rx_data[30]), .p2c(rx_data_core[30]));
  sg13g2_IOPadIn u_pad_rx_data_31 (.pad(rx_data[31]), .p2c(rx_data_core[31]));

  // ---------------------------------------------------------------------------
  // Output pads
  // ---------------------------------------------------------------------------

  sg13g2_IOPadOut16mA u_pad_out_clk (.pad(out_clk), .c2p(out_clk_core));
  sg13g2_IOPadOut16mA u_pad_out_valid (.pad(out_valid), .c2p(out_valid_core));
  sg13g2_IOPadOut16mA u_pad_out_last (.pad(out_last), .c2p(out_last_core));
  sg13g2_IOPadOut30mA u_pad_ring_sdo (.pad(ring_sdo), .c2p(ring_sdo_core));
  sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(bist_done_core));
  sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(bist_fail), .c2p(bist_fail_core));

  sg13g2_IOPadOut16mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(out_data_core[0]));
  sg13g2_IOPadOut16mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(out_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(out_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(out_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(out_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(out_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(out_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(out_data_core[7]));
  sg13g2_IOPadOut16mA u_pad_out_data_8 (.pad(out_data[8]), .c2p(out_data_core[8]));
  sg13g2_IOPadOut16mA u_pad_out_data_9 (.pad(out_data[9]), .c2p(out_data_core[9]));
  sg13g2_IOPadOut16mA u_pad_out_data_10 (.pad(out_data[10]), .c2p(out_data_core[10]));
  sg13g2_IOPadOut16mA u_pad_out_data_11 (.pad(out_data[11]), .c2p(out_data_core[11]));
  sg13g2_IOPadOut16mA u_pad_out_data_12 (.pad(out_data[12]), .c2p(out_data_core[12]));
  sg13g2_IOPadOut16mA u_pad_out_data_13 (.pad(out_data[13]), .c2p(out_data_core[13]));
  sg13g2_IOPadOut16mA u_pad_out_data_14 (.pad(out_data[14]), .c2p(out_data_core[14]));
  sg13g2_IOPadOut16mA u_pad_out_data_15 (.pad(out_data[15]), .c2p(out_data_core[15]));

  sg13g2_IOPadOut16mA u_pad_status_0 (.pad(status[0]), .c2p(status_core[0]));
  sg13g2_IOPadOut16mA u_pad_status_1 (.pad(status[1]), .c2p(status_core[1]));
  sg13g2_IOPadOut16mA u_pad_status_2 (.pad(status[2]), .c2p(status_core[2]));
  sg13g2_IOPadOut16mA u_pad_status_3 (.pad(status[3]), .c2p(status_core[3]));
  sg13g2_IOPadOut16mA u_pad_status_4 (.pad(status[4]), .c2p(status_core[4]));

  sg13g2_IOPadOut16mA u_pad_obs_0 (.pad(obs[0]), .c2p(obs_core[0]));
  sg13g2_IOPadOut16mA u_pad_obs_1 (.pad(obs[1]), .c2p(obs_core[1]));
  sg13g2_IOPadOut16mA u_pad_obs_2 (.pad(obs[2]), .c2p(obs_core[2]));
  sg13g2_IOPadOut16mA u_pad_obs_3 (.pad(obs[3]), .c2p(obs_core[3]));
  sg13g2_IOPadOut16mA u_pad_obs_4 (.pad(obs[4]), .c2p(obs_core[4]));

  // ---------------------------------------------------------------------------
  // Supply pads
  // ---------------------------------------------------------------------------

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

endmodule
