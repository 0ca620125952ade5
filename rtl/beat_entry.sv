// ============================================================================
// beat_entry.sv : nonzero beat entry, skid register and row-block count
// ============================================================================

module beat_entry
  import spmv_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       nz_valid,
  output logic                       nz_ready,
  // Reserved bits 63:51 of each entry are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]               nz_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                       advance,
  input  logic [1:0]                 window_loaded,
  input  logic [COUNT_BITS-1:0]      col_blocks,
  input  logic                       clear_done,
  input  logic                       drain_done,

  output logic [3:0][ENTRY_VALID:0]  entry_data,
  output logic                       window,
  output logic [3:0]                 lane_valid,
  output logic [3:0]                 lane_end_of_block,
  output logic [3:0]                 lane_row_block_end,

  output logic [COUNT_BITS-1:0]      count_in_use,
  output logic [11:0]                row_blocks_done
);

  logic                      ready;
  logic                      entry_full;
  logic                      skid_full;
  logic [3:0][ENTRY_VALID:0] skid_data;
  logic                      draining;
  logic                      started;
  logic [COUNT_BITS-1:0]     blocks_left;

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic [3:0][ENTRY_VALID:0] nz_fields;
  logic [3:0]                entry_end;
  logic                      beat_end;
  logic [COUNT_BITS-1:0]     blocks_after;
  logic                      last_block;
  logic                      window_ready;
  logic                      move;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      nz_fields[l] = nz_data[l*ENTRY_BITS +: ENTRY_VALID+1];
      entry_end[l] = entry_data[l][END_OF_BLOCK];
    end
  end

  assign beat_end = |entry_end;

  // A row block's count is latched as its first beat leaves. The blocks
  // still to come are counted down to keep the end test a zero check.
  assign blocks_after = started ? blocks_left : (col_blocks - 1'b1);
  assign last_block   = started ? (blocks_left == '0) : (col_blocks == COUNT_BITS'(1));

  assign window_ready = window ? window_loaded[1] : window_loaded[0];
  assign move         = advance & entry_full & window_ready & ~draining;

  // ==========================================================================
  // Lane outputs
  // ==========================================================================

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_valid[l]         = move & entry_data[l][ENTRY_VALID];
      lane_end_of_block[l]  = move & entry_end[l];
      lane_row_block_end[l] = move & entry_end[l] & last_block;
    end
  end

  // ==========================================================================
  // Entry and skid registers
  // ==========================================================================

  // Data and valid load from the pins under the registered ready alone,
  // keeping each pin path to a wire and a multiplexer.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_full <= 1'b0;
    end else if (move & skid_full) begin
      entry_full <= 1'b1;
    end else if (move | ~entry_full) begin
      entry_full <= ready & nz_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move & skid_full) begin
      entry_data <= skid_data;
    end else if ((move | ~entry_full) & ready) begin
      entry_data <= nz_fields;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_full <= 1'b0;
    end else if (move) begin
      skid_full <= 1'b0;
    end else if (ready & entry_full) begin
      skid_full <= nz_valid;
    end
  end

  // Loaded whether or not the entry moves, to keep move off this enable. The
  // copy is dropped with skid_full low when the entry moves.
  always_ff @(posedge clk) begin
    if (ready & entry_full) begin
      skid_data <= nz_fields;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  logic skid_may_fill;
  logic end_waiting;
  logic draining_next;
  logic ready_next;

  // Computed as if a beat arrives whenever ready is high, which keeps
  // nz_valid out of the ready register's cone.
  assign skid_may_fill = (skid_full | (ready & entry_full)) & ~move;
  assign end_waiting   = entry_full & beat_end & last_block;
  assign draining_next = (draining & ~drain_done) | (move & beat_end & last_block);
  assign ready_next    = clear_done & ~draining_next & ~end_waiting & ~skid_may_fill;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  assign nz_ready = ready & ~reset;

  // ==========================================================================
  // Window and row-block count
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      window <= 1'b0;
    end else if (move & beat_end) begin
      window <= ~window;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      started      <= 1'b0;
      blocks_left  <= '0;
      count_in_use <= COUNT_BITS'(1);
    end else if (move) begin
      if (~started) begin
        count_in_use <= col_blocks;
      end
      if (beat_end & last_block) begin
        started <= 1'b0;
      end else begin
        started     <= 1'b1;
        blocks_left <= blocks_after - beat_end;
      end
    end
  end

  // ==========================================================================
  // Drain count
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
    end else begin
      draining <= draining_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_blocks_done <= '0;
    end else if (draining & drain_done) begin
      row_blocks_done <= row_blocks_done + 1'b1;
    end
  end

endmodule
