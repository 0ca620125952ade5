// ============================================================================
// spmv_pkg.sv : engine sizes and beat field positions
// ============================================================================

package spmv_pkg;

  // Conflict-queue depth, the area lever (3 to 8). Set to 8, the depth
  // whose synthesized size comes nearest the planned 48,000 placed cells.
  // SPMV_QUEUE_DEPTH lets the depth-3 throughput run build the same RTL.
`ifdef SPMV_QUEUE_DEPTH
  localparam int QUEUE_DEPTH = `SPMV_QUEUE_DEPTH;
`else
  localparam int QUEUE_DEPTH = 8;
`endif

  // Block geometry
  localparam int LANES           = 4;
  localparam int BANKS           = 4;
  localparam int ROWS_PER_BLOCK  = 1024;
  localparam int WINDOW_COLUMNS  = 128;
  localparam int ROWS_PER_BANK   = 256;
  localparam int WORDS_PER_BANK  = 128;
  localparam int X_BEATS         = 64;

  // Nonzero entry fields
  localparam int ENTRY_BITS      = 64;
  localparam int VALUE_LSB       = 0;
  localparam int ROW_LSB         = 32;
  localparam int ROW_BITS        = 10;
  localparam int COLUMN_LSB      = 42;
  localparam int COLUMN_BITS     = 7;
  localparam int END_OF_BLOCK    = 49;
  localparam int ENTRY_VALID     = 50;

  // Register ring
  localparam int FRAME_BITS      = 48;
  localparam int COUNT_BITS      = 16;

endpackage
