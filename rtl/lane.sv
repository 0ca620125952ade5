// ============================================================================
// lane.sv : x memory read, operand registers and multiplier lane
// ============================================================================

module lane
  import spmv_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  advance,

  input  logic [ENTRY_VALID:0]  entry,
  input  logic                  window,
  input  logic                  entry_valid,
  input  logic                  entry_end_of_block,
  input  logic                  entry_row_block_end,

  input  logic                  x_write_enable,
  input  logic [6:0]            x_write_address,
  input  logic [63:0]           x_write_data,

  output logic                  read_end_of_block,
  output logic                  m2_valid,
  output logic [1:0]            m2_bank,
  output logic                  m3_valid,
  output logic [ROW_BITS-1:0]   m3_row,
  output logic [31:0]           m3_product,
  output logic                  m3_row_block_end
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;

  // Held open through reset so that a stalled lane empties too
  clock_gate lane_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Edge 1: x memory read
  // ==========================================================================

  logic [63:0]         x_word;
  logic                read_valid;
  logic [ROW_BITS-1:0] read_row;
  logic [31:0]         read_value;
  logic                read_odd;
  logic                read_row_block_end;

  sram_128x64 x_memory (
    .clk           (clk),
    .read_enable   (advance),
    .read_address  ({window, entry[COLUMN_LSB+1 +: COLUMN_BITS-1]}),
    .read_data     (x_word),
    .write_enable  (x_write_enable),
    .write_address (x_write_address),
    .write_data    (x_write_data),
    .write_mask    ({64{1'b1}})
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_valid         <= 1'b0;
      read_end_of_block  <= 1'b0;
      read_row_block_end <= 1'b0;
    end else begin
      read_valid         <= entry_valid;
      read_end_of_block  <= entry_end_of_block;
      read_row_block_end <= entry_row_block_end;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_row   <= entry[ROW_LSB +: ROW_BITS];
    read_value <= entry[VALUE_LSB +: 32];
    read_odd   <= entry[COLUMN_LSB];
  end

  // ==========================================================================
  // Edge 2: operand registers
  // ==========================================================================

  logic                operand_valid;
  logic [ROW_BITS-1:0] operand_row;
  logic                operand_row_block_end;
  logic [31:0]         operand_value;
  logic [31:0]         operand_value_copy;
  logic [31:0]         operand_x;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      operand_valid         <= 1'b0;
      operand_row_block_end <= 1'b0;
    end else begin
      operand_valid         <= read_valid;
      operand_row_block_end <= read_row_block_end;
    end
  end

  always_ff @(posedge gated_clk) begin
    operand_row   <= read_row;
    operand_value <= read_value;
    operand_x     <= read_odd ? x_word[63:32] : x_word[31:0];
  end

  // Second copy of the value register, which feeds the upper half of the
  // multiplier array alone. Placed timing had the value bits' fanout across both
  // halves of the multiplier array as the latest paths into M1.
  always_ff @(posedge gated_clk) begin
    operand_value_copy <= read_value;
  end

  // ==========================================================================
  // Edges 3 to 5: multiplier and sideband
  // ==========================================================================

  logic                m1_valid;
  logic [ROW_BITS-1:0] m1_row;
  logic                m1_row_block_end;
  logic [ROW_BITS-1:0] m2_row;
  logic                m2_row_block_end;

  fp32_mul multiplier (
    .clk    (gated_clk),
    .a      (operand_value),
    .a_copy (operand_value_copy),
    .b      (operand_x),
    .result (m3_product)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      m1_valid         <= 1'b0;
      m1_row_block_end <= 1'b0;
      m2_valid         <= 1'b0;
      m2_row_block_end <= 1'b0;
      m3_valid         <= 1'b0;
      m3_row_block_end <= 1'b0;
    end else begin
      m1_valid         <= operand_valid;
      m1_row_block_end <= operand_row_block_end;
      m2_valid         <= m1_valid;
      m2_row_block_end <= m1_row_block_end;
      m3_valid         <= m2_valid;
      m3_row_block_end <= m2_row_block_end;
    end
  end

  always_ff @(posedge gated_clk) begin
    m1_row <= operand_row;
    m2_row <= m1_row;
    m3_row <= m2_row;
  end

  assign m2_bank = m2_row[1:0];

endmodule
