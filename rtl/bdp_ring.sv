// ============================================================================
// bdp_ring.sv : serial register ring and request to the core
// ============================================================================

module bdp_ring #(
  parameter int NUM_LANES = 4
) (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_cs_n,
  input  logic        ring_sdi,
  output logic        ring_sdo,
  output logic        req,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [31:0] req_data,
  input  logic        ack,
  input  logic [31:0] ack_data,
  // Bits 5 and 6 are the ring's own and are not read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  core_status,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [13:0] bist_pass
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [6:0] ADDR_ID      = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_TRACK   = 7'h02;
  localparam logic [6:0] ADDR_WINDOW  = 7'h03;
  localparam logic [6:0] ADDR_WINREAD = 7'h04;
  localparam logic [6:0] ADDR_STATUS  = 7'h05;
  localparam logic [6:0] ADDR_BIST    = 7'h06;

  // An unlisted address, so that the reply reads 0 until the first read frame
  localparam logic [6:0] ADDR_NONE    = 7'h7F;

  localparam logic [31:0] ID_VALUE      = {24'hBD9000, 4'(NUM_LANES), 4'h0};
  localparam logic [2:0]  CONTROL_RESET = 3'b001;
  localparam logic [18:0] TRACK_RESET   = 19'h1_0220;

  // --------------------------------------------------------------------------
  // Core levels
  // --------------------------------------------------------------------------

  logic        ack_sync;
  logic [6:0]  status_sync;
  logic [13:0] pass_sync;

  bdp_sync #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  bdp_sync #(.WIDTH(7), .STAGES(2)) u_status_sync (
    .clk (ring_clk),
    .d   ({core_status[8:7], core_status[4:0]}),
    .q   (status_sync)
  );

  bdp_sync #(.WIDTH(14), .STAGES(2)) u_pass_sync (
    .clk (ring_clk),
    .d   (bist_pass),
    .q   (pass_sync)
  );

  // --------------------------------------------------------------------------
  // Frame shift register
  // --------------------------------------------------------------------------

  logic [39:0] shift;
  logic [5:0]  bit_count;
  logic        execute;
  logic        frame_write;
  logic [6:0]  frame_addr;
  logic [31:0] frame_data;
  logic [31:0] read_value;
  logic [8:0]  status_value;

  assign execute     = ring_cs_n && (bit_count == 6'd40);
  assign frame_write = shift[39];
  assign frame_addr  = shift[38:32];
  assign frame_data  = shift[31:0];

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
    end else if (ring_cs_n) begin
      bit_count <= '0;
    end else if (bit_count != 6'd41) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (ring_cs_n) begin
      shift <= {status_value[7:0], read_value};
    end else begin
      shift <= {shift[38:0], ring_sdi};
    end
  end

  assign ring_sdo = shift[39];

  // --------------------------------------------------------------------------
  // Ring copies
  // --------------------------------------------------------------------------

  logic [2:0]  control_copy;
  logic [18:0] track_copy;
  logic [31:0] winread_copy;
  logic [7:0]  angle_copy [16];
  logic        refused;
  logic        pending;
  logic        request_write;
  logic        accept;
  logic        load_pending;

  assign request_write = execute && frame_write &&
                         ((frame_addr == ADDR_CONTROL) ||
                          (frame_addr == ADDR_TRACK) ||
                          (frame_addr == ADDR_WINDOW) ||
                          (frame_addr == ADDR_WINREAD) ||
                          (frame_addr[6:4] == 3'b001));

  // The request data may change only while req and the returned ack are both
  // low, which after a ring reset also waits out the core's old acknowledge.
  assign pending = load_pending || req || ack_sync;
  assign accept  = request_write && !pending;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_copy <= CONTROL_RESET;
      track_copy   <= TRACK_RESET;
      winread_copy <= '0;
    end else begin
      if (accept && (frame_addr == ADDR_CONTROL)) begin
        control_copy <= frame_data[2:0];
      end
      if (accept && (frame_addr == ADDR_TRACK)) begin
        track_copy <= frame_data[18:0];
      end
      if (accept && (frame_addr == ADDR_WINREAD)) begin
        winread_copy <= {4'd0, frame_data[7:0], 20'd0};
      end else if (req && ack_sync && (req_addr == ADDR_WINREAD)) begin
        winread_copy <= ack_data;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        angle_copy[k] <= 8'(64 + 4 * k);
      end
    end else if (accept && (frame_addr[6:4] == 3'b001)) begin
      angle_copy[frame_addr[3:0]] <= frame_data[7:0];
    end
  end

  // Refused flag
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (request_write && pending) begin
      refused <= 1'b1;
    end else if (execute && frame_write && (frame_addr == ADDR_STATUS) && frame_data[6]) begin
      refused <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------

  // Request data, loaded one ring cycle ahead of req
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      req_write <= frame_write;
      req_addr  <= frame_addr;
      req_data  <= frame_data;
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      req          <= 1'b0;
    end else begin
      load_pending <= accept;
      if (load_pending) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read path
  // --------------------------------------------------------------------------

  logic [6:0]  read_addr;
  logic [6:0]  select_addr;

  assign status_value = {status_sync[6:5], refused, pending, status_sync[4:0]};

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= ADDR_NONE;
    end else if (execute && !frame_write) begin
      read_addr <= frame_addr;
    end
  end

  // A read frame returns its own register in the reply loaded at execution
  assign select_addr = (execute && !frame_write) ? frame_addr : read_addr;

  always_comb begin
    read_value = '0;
    if (select_addr[6:4] == 3'b001) begin
      read_value = {24'd0, angle_copy[select_addr[3:0]]};
    end else begin
      case (select_addr)
        ADDR_ID      : read_value = ID_VALUE;
        ADDR_CONTROL : read_value = {29'd0, control_copy};
        ADDR_TRACK   : read_value = {13'd0, track_copy};
        ADDR_WINREAD : read_value = winread_copy;
        ADDR_STATUS  : read_value = {23'd0, status_value};
        ADDR_BIST    : read_value = {18'd0, pass_sync};
        default      : read_value = '0;
      endcase
    end
  end

endmodule
