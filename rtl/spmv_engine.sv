// ============================================================================
// spmv_engine.sv : sparse matrix-vector multiply engine top
// ============================================================================

module spmv_engine
  import spmv_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  input  logic          nz_valid,
  output logic          nz_ready,
  input  logic [255:0]  nz_data,

  input  logic          x_valid,
  output logic          x_ready,
  input  logic [63:0]   x_data,

  output logic          y_valid,
  input  logic          y_ready,
  output logic          y_last,
  output logic [127:0]  y_data,

  input  logic          ring_in_valid,
  input  logic [47:0]   ring_in_frame,
  output logic          ring_out_valid,
  output logic [47:0]   ring_out_frame,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic reset;
  logic ring_reset;

  reset_sync core_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .reset       (reset)
  );

  reset_sync ring_reset_sync (
    .clk         (ring_clk),
    .reset_pin_n (ring_rst_n),
    .reset       (ring_reset)
  );

  // Chains are stitched in layout
  assign scan_out = '0;

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic [COUNT_BITS-1:0] col_blocks;
  logic [COUNT_BITS-1:0] count_in_use;
  logic [1:0]            core_state;
  logic [11:0]           row_blocks_done;
  logic                  clear_done;

  ring_node ring (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_in_valid   (ring_in_valid),
    .ring_in_frame   (ring_in_frame),
    .ring_out_valid  (ring_out_valid),
    .ring_out_frame  (ring_out_frame),
    .clk             (clk),
    .core_reset      (reset),
    .col_blocks      (col_blocks),
    .count_in_use    (count_in_use),
    .core_state      (core_state),
    .row_blocks_done (row_blocks_done),
    .clear_done      (clear_done)
  );

  // ==========================================================================
  // x window loader
  // ==========================================================================

  logic        advance_entry;
  logic [3:0]  read_end_of_block;
  logic        x_write_enable;
  logic [6:0]  x_write_address;
  logic [63:0] x_write_data;
  logic [1:0]  window_loaded;

  xwin_loader loader (
    .clk               (clk),
    .reset             (reset),
    .x_valid           (x_valid),
    .x_ready           (x_ready),
    .x_data            (x_data),
    .advance           (advance_entry),
    .read_end_of_block (read_end_of_block),
    .write_enable      (x_write_enable),
    .write_address     (x_write_address),
    .write_data        (x_write_data),
    .window_loaded     (window_loaded)
  );

  // ==========================================================================
  // Beat entry
  // ==========================================================================

  logic [3:0][ENTRY_VALID:0] entry_data;
  logic         window;
  logic [3:0]   lane_valid;
  logic [3:0]   lane_end_of_block;
  logic [3:0]   lane_row_block_end;
  logic         drain_done;

  beat_entry entry (
    .clk                (clk),
    .reset              (reset),
    .nz_valid           (nz_valid),
    .nz_ready           (nz_ready),
    .nz_data            (nz_data),
    .advance            (advance_entry),
    .window_loaded      (window_loaded),
    .col_blocks         (col_blocks),
    .clear_done         (clear_done),
    .drain_done         (drain_done),
    .entry_data         (entry_data),
    .window             (window),
    .lane_valid         (lane_valid),
    .lane_end_of_block  (lane_end_of_block),
    .lane_row_block_end (lane_row_block_end),
    .count_in_use       (count_in_use),
    .row_blocks_done    (row_blocks_done)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [3:0]       advance_lane;
  logic [3:0]       m2_valid;
  logic [3:0][1:0]  m2_bank;
  logic [3:0]       m3_valid;
  logic [3:0][9:0]  m3_row;
  logic [3:0][31:0] m3_product;
  logic [3:0]       lane_row_block_end_m3;

  for (genvar l = 0; l < LANES; l++) begin : lanes
    lane lane (
      .clk                 (clk),
      .reset               (reset),
      .scan_en             (scan_en),
      .advance             (advance_lane[l]),
      .entry               (entry_data[l]),
      .window              (window),
      .entry_valid         (lane_valid[l]),
      .entry_end_of_block  (lane_end_of_block[l]),
      .entry_row_block_end (lane_row_block_end[l]),
      .x_write_enable      (x_write_enable),
      .x_write_address     (x_write_address),
      .x_write_data        (x_write_data),
      .read_end_of_block   (read_end_of_block[l]),
      .m2_valid            (m2_valid[l]),
      .m2_bank             (m2_bank[l]),
      .m3_valid            (m3_valid[l]),
      .m3_row              (m3_row[l]),
      .m3_product          (m3_product[l]),
      .m3_row_block_end    (lane_row_block_end_m3[l])
    );
  end

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic [3:0][3:0]  queue_count;
  logic [3:0]       issue_now;
  logic [3:0][3:0]  take;
  logic [3:0][31:0] lane_product;
  logic [3:0][7:0]  lane_row;
  logic             row_block_end_taken;

  crossbar shuffle (
    .clk                 (clk),
    .reset               (reset),
    .m2_valid            (m2_valid),
    .m2_bank             (m2_bank),
    .m3_valid            (m3_valid),
    .m3_row              (m3_row),
    .m3_product          (m3_product),
    .m3_row_block_end    (|lane_row_block_end_m3),
    .queue_count         (queue_count),
    .issue_now           (issue_now),
    .take                (take),
    .lane_product        (lane_product),
    .lane_row            (lane_row),
    .advance_lane        (advance_lane),
    .advance_entry       (advance_entry),
    .row_block_end_taken (row_block_end_taken)
  );

  // ==========================================================================
  // Row banks
  // ==========================================================================

  logic [3:0]       bank_idle;
  logic             memory_owned;
  logic             drain_read;
  logic [6:0]       drain_read_address;
  logic             drain_write;
  logic [6:0]       drain_write_address;
  logic [3:0][63:0] bank_read_data;

  for (genvar b = 0; b < BANKS; b++) begin : banks
    row_bank bank (
      .clk                 (clk),
      .reset               (reset),
      .scan_en             (scan_en),
      .take                (take[b]),
      .lane_product        (lane_product),
      .lane_row            (lane_row),
      .queue_count         (queue_count[b]),
      .issue_now           (issue_now[b]),
      .idle                (bank_idle[b]),
      .memory_owned        (memory_owned),
      .drain_read          (drain_read),
      .drain_read_address  (drain_read_address),
      .drain_write         (drain_write),
      .drain_write_address (drain_write_address),
      .read_data           (bank_read_data[b])
    );
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  drain readout (
    .clk                 (clk),
    .reset               (reset),
    .row_block_end_taken (row_block_end_taken),
    .bank_idle           (bank_idle),
    .memory_owned        (memory_owned),
    .drain_read          (drain_read),
    .drain_read_address  (drain_read_address),
    .drain_write         (drain_write),
    .drain_write_address (drain_write_address),
    .read_data           (bank_read_data),
    .y_valid             (y_valid),
    .y_ready             (y_ready),
    .y_last              (y_last),
    .y_data              (y_data),
    .clear_done          (clear_done),
    .drain_done          (drain_done),
    .core_state          (core_state)
  );

endmodule
