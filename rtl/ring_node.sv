// ============================================================================
// ring_node.sv : register ring node and settings crossings
// ============================================================================

module ring_node
  import spmv_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_reset,
  input  logic                  ring_in_valid,
  input  logic [FRAME_BITS-1:0] ring_in_frame,
  output logic                  ring_out_valid,
  output logic [FRAME_BITS-1:0] ring_out_frame,

  input  logic                  clk,
  input  logic                  core_reset,
  output logic [COUNT_BITS-1:0] col_blocks,
  input  logic [COUNT_BITS-1:0] count_in_use,
  input  logic [1:0]            core_state,
  input  logic [11:0]           row_blocks_done,
  input  logic                  clear_done
);

  // ==========================================================================
  // Frame and register map
  // ==========================================================================

  localparam logic [1:0]  KIND_WRITE      = 2'd1;
  localparam logic [1:0]  KIND_READ       = 2'd2;
  localparam logic [1:0]  KIND_RESPONSE   = 2'd3;

  localparam logic [7:0]  ADDRESS_ID      = 8'h00;
  localparam logic [7:0]  ADDRESS_COUNT   = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS  = 8'h02;

  localparam logic [31:0] ID_VALUE        = 32'h5350_4D56;

  // ==========================================================================
  // Crossing signals
  // ==========================================================================

  logic                  settings_request;
  logic [COUNT_BITS-1:0] settings_data;
  logic                  settings_acknowledge;
  logic                  fetch;
  logic                  status_request;
  logic [29:0]           status_data;
  logic                  status_acknowledge;

  logic                  settings_acknowledge_ring;
  logic                  fetch_ring;
  logic                  status_request_ring;
  logic                  settings_request_core;
  logic                  status_acknowledge_core;

  // ==========================================================================
  // Ring side: frame handling
  // ==========================================================================

  logic [1:0]            frame_kind;
  logic [5:0]            frame_hops;
  logic [7:0]            frame_address;
  logic [31:0]           frame_data;
  logic                  frame_access;
  logic                  frame_here;
  logic                  count_write;
  logic [31:0]           read_value;
  logic [FRAME_BITS-1:0] frame_next;

  logic                  ring_valid;
  logic [COUNT_BITS-1:0] count_ring;
  logic [29:0]           status_ring;
  logic                  send_pending;
  logic                  transfer_pending;

  assign frame_kind    = ring_in_frame[47:46];
  assign frame_hops    = ring_in_frame[45:40];
  assign frame_address = ring_in_frame[39:32];
  assign frame_data    = ring_in_frame[31:0];

  assign frame_access  = (frame_kind == KIND_WRITE) | (frame_kind == KIND_READ);
  assign frame_here    = frame_access & (frame_hops == 6'd0);
  assign count_write   = ring_in_valid & frame_here & (frame_kind == KIND_WRITE) & (frame_address == ADDRESS_COUNT);

  assign transfer_pending = send_pending | settings_request | fetch_ring;

  // Register read
  always_comb begin
    case (frame_address)
      ADDRESS_ID:     read_value = ID_VALUE;
      ADDRESS_COUNT:  read_value = {16'd0, count_ring};
      ADDRESS_STATUS: read_value = {status_ring[29:18], 1'b0, transfer_pending, status_ring[17:0]};
      default:        read_value = 32'd0;
    endcase
  end

  // Outgoing frame
  always_comb begin
    if (frame_here) begin
      frame_next = {KIND_RESPONSE, 6'd0, frame_address, (frame_kind == KIND_READ) ? read_value : frame_data};
    end else if (frame_access) begin
      frame_next = {frame_kind, frame_hops - 6'd1, frame_address, frame_data};
    end else begin
      frame_next = ring_in_frame;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_valid     <= 1'b0;
      ring_out_frame <= '0;
    end else begin
      ring_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_frame <= frame_next;
      end
    end
  end

  assign ring_out_valid = ring_valid & ~ring_reset;

  // ==========================================================================
  // Ring side: column-block count and its transfer
  // ==========================================================================

  // A transfer starts only once the previous acknowledgement has fallen. A
  // write at the edge that starts one keeps send_pending set and goes next.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      count_ring       <= COUNT_BITS'(1);
      send_pending     <= 1'b0;
      settings_request <= 1'b0;
    end else begin
      if (settings_request) begin
        if (settings_acknowledge_ring) begin
          settings_request <= 1'b0;
        end
      end else if ((send_pending | fetch_ring) & ~settings_acknowledge_ring) begin
        settings_request <= 1'b1;
        send_pending     <= 1'b0;
      end
      if (count_write) begin
        count_ring   <= (frame_data[15:0] == 16'd0) ? COUNT_BITS'(1) : frame_data[15:0];
        send_pending <= 1'b1;
      end
    end
  end

  // Transfer register, left out of the ring reset so that it only changes
  // while no request is up.
  always_ff @(posedge ring_clk) begin
    if (~settings_request & (send_pending | fetch_ring) & ~settings_acknowledge_ring) begin
      settings_data <= count_ring;
    end
  end

  sync_2ff settings_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (settings_acknowledge),
    .data_out (settings_acknowledge_ring)
  );

  sync_2ff fetch_sync (
    .clk      (ring_clk),
    .data_in  (fetch),
    .data_out (fetch_ring)
  );

  // ==========================================================================
  // Ring side: status capture
  // ==========================================================================

  logic status_request_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_request_seen <= 1'b0;
      status_acknowledge  <= 1'b0;
      status_ring         <= '0;
    end else begin
      status_request_seen <= status_request_ring;
      if (status_request_ring & ~status_request_seen) begin
        status_ring        <= status_data;
        status_acknowledge <= 1'b1;
      end else if (~status_request_ring) begin
        status_acknowledge <= 1'b0;
      end
    end
  end

  sync_2ff status_request_sync (
    .clk      (ring_clk),
    .data_in  (status_request),
    .data_out (status_request_ring)
  );

  // ==========================================================================
  // Core side: settings capture and fetch
  // ==========================================================================

  logic settings_request_seen;

  // Capture on the rising edge alone, because a request dropped by a ring
  // reset must deliver nothing. The fetch level asks for a fresh copy.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      settings_request_seen <= 1'b0;
      settings_acknowledge  <= 1'b0;
      fetch                 <= 1'b1;
      col_blocks            <= COUNT_BITS'(1);
    end else begin
      settings_request_seen <= settings_request_core;
      if (settings_request_core & ~settings_request_seen) begin
        col_blocks           <= settings_data;
        settings_acknowledge <= 1'b1;
        fetch                <= 1'b0;
      end else if (~settings_request_core) begin
        settings_acknowledge <= 1'b0;
      end
    end
  end

  sync_2ff settings_request_sync (
    .clk      (clk),
    .data_in  (settings_request),
    .data_out (settings_request_core)
  );

  // ==========================================================================
  // Core side: status send
  // ==========================================================================

  logic status_load;

  assign status_load = ~status_request & ~status_acknowledge_core & clear_done & ~core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_request <= 1'b0;
    end else if (status_load) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_core) begin
      status_request <= 1'b0;
    end
  end

  // Holding register, outside the core reset: a reset in mid-transfer must
  // not change the data that the ring may be sampling.
  always_ff @(posedge clk) begin
    if (status_load) begin
      status_data <= {row_blocks_done, core_state, count_in_use};
    end
  end

  sync_2ff status_acknowledge_sync (
    .clk      (clk),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_core)
  );

endmodule
