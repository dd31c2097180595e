// ============================================================================
// bdp_core_regs.sv : core shadow registers and ring request service
// ============================================================================

module bdp_core_regs #(
  parameter int NUM_LANES = 4
) (
  input  logic            clk,
  // Enables take the reset as a synchronous clear, other registers as async
  /* verilator lint_off SYNCASYNCNET */
  input  logic            rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic            req,
  input  logic            req_write,
  input  logic [6:0]      req_addr,
  // Bits [31:28] of a request and [31:20] of a table word are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            ack,
  output logic [31:0]     ack_data,
  output logic            apply_request,
  input  logic            apply_grant,
  output logic            in_service,
  output logic            winb_en,
  output logic [7:0]      winb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     win_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            wina_en,
  output logic [7:0]      wina_addr,
  output logic [31:0]     wina_din,
  output logic            tracker_en,
  output logic [1:0]      obs_sel,
  output logic [5:0]      wref,
  output logic [5:0]      wmin,
  output logic [6:0]      nadir_hw,
  output logic [15:0][7:0] angle,
  input  logic            overrun_event,
  input  logic            overflow_event,
  output logic            overrun_flag,
  output logic            overflow_flag
);

  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_TRACK   = 7'h02;
  localparam logic [6:0] ADDR_WINDOW  = 7'h03;
  localparam logic [6:0] ADDR_WINREAD = 7'h04;

  // --------------------------------------------------------------------------
  // Request service
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_WAIT,
    SERVE_ACCESS,
    SERVE_ACK
  } serve_state_t;

  serve_state_t state;
  logic         req_sync;
  logic [1:0]   access_count;
  logic         apply;
  logic         apply_control;
  logic         apply_track;
  logic         apply_window;
  logic         apply_winread;
  logic         apply_angle;
  logic         apply_clear;

  bdp_sync #(.WIDTH(1), .STAGES(2)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // The ring holds the request data stable from before req rises until the
  // acknowledge has dropped, so it is sampled directly in the grant cycle.
  assign apply_request = (state == SERVE_WAIT);
  assign in_service    = (state != SERVE_IDLE);
  assign apply         = apply_request && apply_grant && req_write;
  assign apply_control = apply && (req_addr == ADDR_CONTROL);
  assign apply_track   = apply && (req_addr == ADDR_TRACK);
  assign apply_window  = apply && (req_addr == ADDR_WINDOW);
  assign apply_winread = apply && (req_addr == ADDR_WINREAD);
  assign apply_angle   = apply && (req_addr[6:4] == 3'b001);
  assign apply_clear   = apply_control && req_data[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= SERVE_IDLE;
      access_count <= '0;
      ack          <= 1'b0;
    end else begin
      case (state)
        SERVE_IDLE : begin
          if (req_sync) begin
            state <= SERVE_WAIT;
          end
        end
        SERVE_WAIT : begin
          if (apply_grant) begin
            state        <= SERVE_ACCESS;
            access_count <= '0;
          end else if (!req_sync) begin
            state <= SERVE_IDLE;
          end
        end
        SERVE_ACCESS : begin
          access_count <= access_count + 2'd1;
          if (access_count == 2'd2) begin
            state <= SERVE_ACK;
            ack   <= 1'b1;
          end
        end
        default : begin
          if (!req_sync) begin
            state <= SERVE_IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Acknowledge data, loaded from the table word three cycles after the grant
  always_ff @(posedge clk) begin
    if ((state == SERVE_ACCESS) && (access_count == 2'd2)) begin
      ack_data <= {1'b1, 3'd0, winb_addr, win_q[19:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Window table ports
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wina_en <= 1'b0;
      winb_en <= 1'b0;
    end else begin
      wina_en <= apply_window;
      winb_en <= apply_winread;
    end
  end

  always_ff @(posedge clk) begin
    if (apply_window) begin
      wina_addr <= req_data[27:20];
      wina_din  <= {12'd0, req_data[19:0]};
    end
    if (apply_winread) begin
      winb_addr <= req_data[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Shadow registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_en <= 1'b1;
      obs_sel    <= 2'd0;
      wref       <= 6'd32;
      wmin       <= 6'd8;
      nadir_hw   <= 7'd16;
    end else begin
      if (apply_control) begin
        tracker_en <= req_data[0];
        obs_sel    <= req_data[2:1];
      end
      if (apply_track) begin
        wref     <= req_data[5:0];
        wmin     <= req_data[11:6];
        nadir_hw <= req_data[18:12];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        angle[k] <= 8'(64 + 4 * k);
      end
    end else if (apply_angle) begin
      angle[req_addr[3:0]] <= req_data[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Sticky flags
  // --------------------------------------------------------------------------

  // A new event in the cycle of the clear wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag  <= 1'b0;
      overflow_flag <= 1'b0;
    end else begin
      if (overrun_event) begin
        overrun_flag <= 1'b1;
      end else if (apply_clear) begin
        overrun_flag <= 1'b0;
      end
      if (overflow_event) begin
        overflow_flag <= 1'b1;
      end else if (apply_clear) begin
        overflow_flag <= 1'b0;
      end
    end
  end

endmodule
