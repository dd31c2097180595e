// ============================================================================
// bdp_rx_fifo.sv : receive FIFO, 16 x 32, Gray pointers and flush
// ============================================================================

module bdp_rx_fifo (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        flushing,
  output logic        overflow_event
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    WRITE_RUN  = 2'd0,
    WRITE_HOLD = 2'd1,
    WRITE_WAIT = 2'd2,
    WRITE_DONE = 2'd3
  } write_state_t;

  write_state_t write_state;
  logic [1:0]   wait_count;
  logic [5:0]   done_count;
  logic         flush_request;
  logic         capture_valid;
  logic [31:0]  capture_data;
  logic [31:0]  storage [16];
  logic [4:0]   write_binary;
  logic [4:0]   write_gray;
  logic [4:0]   read_gray_rx;
  logic         flush_level_rx;
  logic         write_full;
  logic         write_enable;
  logic         overflow_toggle;

  logic         flush_level;
  logic         request_seen;
  logic         flush_request_core;
  logic [4:0]   write_gray_core;
  logic [4:0]   read_binary;
  logic [4:0]   read_gray;
  logic         overflow_toggle_core;
  logic         overflow_toggle_last;
  logic         read_enable;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  // --------------------------------------------------------------------------
  // Receive capture
  // --------------------------------------------------------------------------

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= rx_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    capture_data <= rx_data;
  end

  // --------------------------------------------------------------------------
  // Crossings into the receive domain
  // --------------------------------------------------------------------------

  bdp_sync #(.WIDTH(1), .STAGES(2)) u_sync_flush_level (
    .clk (rx_clk),
    .d   (flush_level),
    .q   (flush_level_rx)
  );

  bdp_sync #(.WIDTH(5), .STAGES(2)) u_sync_read_gray (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  // --------------------------------------------------------------------------
  // Write side flush state
  // --------------------------------------------------------------------------

  // A core reset that lands after the request has dropped leaves the flush
  // level high with no request to answer. The write side therefore raises its
  // request again when the level has not fallen 63 cycles after the drop.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_state   <= WRITE_HOLD;
      flush_request <= 1'b1;
      wait_count    <= 2'd0;
      done_count    <= 6'd0;
    end else begin
      case (write_state)
        WRITE_RUN: begin
          if (flush_level_rx) begin
            write_state   <= WRITE_HOLD;
            flush_request <= 1'b1;
          end
        end
        WRITE_HOLD: begin
          wait_count <= 2'd0;
          if (flush_level_rx) begin
            write_state <= WRITE_WAIT;
          end
        end
        WRITE_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            write_state   <= WRITE_DONE;
            flush_request <= 1'b0;
            done_count    <= 6'd0;
          end
        end
        default: begin
          done_count <= done_count + 6'd1;
          if (!flush_level_rx && read_gray_rx == 5'd0) begin
            write_state <= WRITE_RUN;
          end else if (done_count == 6'd63) begin
            write_state   <= WRITE_HOLD;
            flush_request <= 1'b1;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Write pointer and storage
  // --------------------------------------------------------------------------

  assign write_full   = (write_gray == {~read_gray_rx[4:3], read_gray_rx[2:0]});
  assign write_enable = capture_valid && (write_state == WRITE_RUN) && !write_full;

  // The pointer is cleared only after the core side has shown its flush level,
  // so it never moves while the core may compare it.
  always_ff @(posedge rx_clk) begin
    if (write_state == WRITE_HOLD && flush_level_rx) begin
      write_binary <= 5'd0;
      write_gray   <= 5'd0;
    end else if (write_enable) begin
      write_binary <= write_binary + 5'd1;
      write_gray   <= to_gray(write_binary + 5'd1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write_enable) begin
      storage[write_binary[3:0]] <= capture_data;
    end
  end

  // Overflow toggle
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (capture_valid && write_state == WRITE_RUN && write_full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Crossings into the core domain
  // --------------------------------------------------------------------------

  bdp_sync #(.WIDTH(1), .STAGES(2)) u_sync_flush_request (
    .clk (core_clk),
    .d   (flush_request),
    .q   (flush_request_core)
  );

  bdp_sync #(.WIDTH(5), .STAGES(2)) u_sync_write_gray (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  bdp_sync #(.WIDTH(1), .STAGES(2)) u_sync_overflow (
    .clk (core_clk),
    .d   (overflow_toggle),
    .q   (overflow_toggle_core)
  );

  // --------------------------------------------------------------------------
  // Core side flush level
  // --------------------------------------------------------------------------

  // The level falls only once the cleared write pointer has arrived, because
  // the request and the pointer pass separate synchronizers and may resolve
  // in different cycles.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_level  <= 1'b1;
      request_seen <= 1'b0;
    end else if (flush_request_core) begin
      flush_level  <= 1'b1;
      request_seen <= 1'b1;
    end else if (flush_level && request_seen && write_gray_core == 5'd0) begin
      flush_level  <= 1'b0;
      request_seen <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read pointer and head
  // --------------------------------------------------------------------------

  assign head_valid  = !flush_level && (read_gray != write_gray_core);
  assign head_data   = storage[read_binary[3:0]];
  assign read_enable = pop && head_valid;
  assign flushing    = flush_level;

  // Cleared while the write side holds its request, so never under its eye
  always_ff @(posedge core_clk) begin
    if (flush_request_core) begin
      read_binary <= 5'd0;
      read_gray   <= 5'd0;
    end else if (read_enable) begin
      read_binary <= read_binary + 5'd1;
      read_gray   <= to_gray(read_binary + 5'd1);
    end
  end

  // Overflow pulse
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_toggle_last <= 1'b0;
      overflow_event       <= 1'b0;
    end else begin
      overflow_toggle_last <= overflow_toggle_core;
      overflow_event       <= !flush_level && (overflow_toggle_core != overflow_toggle_last);
    end
  end

endmodule
