// ============================================================================
// row_bank.sv : partial-sum bank with issue and forwarding
// ============================================================================

module row_bank
  import spmv_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [3:0]       take,
  input  logic [3:0][31:0] lane_product,
  input  logic [3:0][7:0]  lane_row,
  output logic [3:0]       queue_count,
  output logic             issue_now,
  output logic             idle,

  input  logic             memory_owned,
  input  logic             drain_read,
  input  logic [6:0]       drain_read_address,
  input  logic             drain_write,
  input  logic [6:0]       drain_write_address,
  output logic [63:0]      read_data
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;
  logic issue_valid;
  logic operand_valid;
  logic [3:1] sum_valid;

  assign idle = (queue_count == 4'd0) & ~|take & ~issue_valid & ~operand_valid & ~|sum_valid;

  // Held open through reset so that a stalled bank resets too
  clock_gate bank_gate (
    .clk         (clk),
    .enable      (~idle | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Queue and issue
  // ==========================================================================

  logic [31:0]     queue_product;
  logic [7:0]      queue_row;
  logic            queue_from_sum;
  logic            queue_from_write;
  logic [7:0]      issue_row;
  logic [31:0]     issue_product;
  logic            issue_from_sum;
  logic            issue_from_write;
  logic [7:0]      operand_row;
  logic [3:1][7:0] sum_row;

  conflict_queue queue (
    .clk              (gated_clk),
    .reset            (reset),
    .take             (take),
    .lane_product     (lane_product),
    .lane_row         (lane_row),
    .stage_valid      ({sum_valid[2], sum_valid[1], operand_valid, issue_valid}),
    .stage_row        ({sum_row[2], sum_row[1], operand_row, issue_row}),
    .count            (queue_count),
    .issue_now        (issue_now),
    .issue_product    (queue_product),
    .issue_row        (queue_row),
    .issue_from_sum   (queue_from_sum),
    .issue_from_write (queue_from_write)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    issue_row        <= queue_row;
    issue_product    <= queue_product;
    issue_from_sum   <= queue_from_sum;
    issue_from_write <= queue_from_write;
  end

  // ==========================================================================
  // Partial-sum memory
  // ==========================================================================

  logic [31:0] add_result;
  logic [63:0] write_data;
  logic        write_upper;
  logic        write_lower;

  // Drain and clear write zero words
  assign write_data  = drain_write ? 64'h0 : {add_result, add_result};
  assign write_upper = drain_write | sum_row[3][0];
  assign write_lower = drain_write | ~sum_row[3][0];

  sram_128x64 sums (
    .clk           (clk),
    .read_enable   (issue_now | drain_read),
    .read_address  (memory_owned ? drain_read_address : queue_row[7:1]),
    .read_data     (read_data),
    .write_enable  (sum_valid[3] | drain_write),
    .write_address (drain_write ? drain_write_address : sum_row[3][7:1]),
    .write_data    (write_data),
    .write_mask    ({{32{write_upper}}, {32{write_lower}}})
  );

  // ==========================================================================
  // Operand select and adder
  // ==========================================================================

  logic [31:0] write_sum;
  logic [31:0] memory_sum;
  logic [31:0] operand_sum;
  logic [31:0] operand_product;

  assign memory_sum = issue_row[0] ? read_data[63:32] : read_data[31:0];

  // A product five issues behind its row takes the write-stage copy, because
  // the memory read latched at the write edge still returns the old word.
  always_ff @(posedge gated_clk) begin
    if (issue_from_sum) begin
      operand_sum <= add_result;
    end else if (issue_from_write) begin
      operand_sum <= write_sum;
    end else begin
      operand_sum <= memory_sum;
    end
    operand_product <= issue_product;
    operand_row     <= issue_row;
  end

  fp32_add adder (
    .clk    (gated_clk),
    .a      (operand_sum),
    .b      (operand_product),
    .result (add_result)
  );

  // Adder stage tags
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      sum_valid     <= '0;
    end else begin
      operand_valid <= issue_valid;
      sum_valid     <= {sum_valid[2:1], operand_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    sum_row   <= {sum_row[2:1], operand_row};
    write_sum <= add_result;
  end

endmodule
