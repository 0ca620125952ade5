// ============================================================================
// conflict_queue.sv : age-ordered product queue with row hazard select
// ============================================================================

module conflict_queue
  import spmv_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic [3:0]       take,
  input  logic [3:0][31:0] lane_product,
  input  logic [3:0][7:0]  lane_row,

  // Issue, operand, A1 and A2 stages
  input  logic [3:0]       stage_valid,
  input  logic [3:0][7:0]  stage_row,

  output logic [3:0]       count,
  output logic             issue_now,
  output logic [31:0]      issue_product,
  output logic [7:0]       issue_row,
  output logic             issue_from_sum,
  output logic             issue_from_write
);

  localparam int DEPTH  = QUEUE_DEPTH;
  localparam int STAGES = 5;

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [DEPTH-1:0]             valid;
  logic [DEPTH-1:0][31:0]       product;
  logic [DEPTH-1:0][7:0]        row;

  // older[j][i] is set when slot j was written before slot i
  logic [DEPTH-1:0][DEPTH-1:0]  older;
  logic [DEPTH-1:0][DEPTH-1:0]  same_row;

  // Slot row matches the row in issue, operand, A1, A2 or A3
  logic [DEPTH-1:0][STAGES-1:0] in_flight;

  // ==========================================================================
  // Issue select
  // ==========================================================================

  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] grant;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i) begin
          blocked[i] = blocked[i] | (valid[j] & older[j][i] & same_row[i][j]);
        end
      end
      ready[i] = valid[i] & ~blocked[i] & ~in_flight[i][0] & ~in_flight[i][1] & ~in_flight[i][2];
    end

    for (int i = 0; i < DEPTH; i++) begin
      grant[i] = ready[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i) begin
          grant[i] = grant[i] & ~(ready[j] & older[j][i]);
        end
      end
    end
  end

  assign issue_now = |ready;

  always_comb begin
    issue_product    = '0;
    issue_row        = '0;
    issue_from_sum   = 1'b0;
    issue_from_write = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      issue_product    = issue_product    | ({32{grant[i]}} & product[i]);
      issue_row        = issue_row        | ({8{grant[i]}} & row[i]);
      issue_from_sum   = issue_from_sum   | (grant[i] & in_flight[i][3]);
      issue_from_write = issue_from_write | (grant[i] & in_flight[i][4]);
    end
  end

  // ==========================================================================
  // Slot allocation
  // ==========================================================================

  // The k-th taken lane goes to the k-th free slot, so lane order is age order.
  logic [2:0]             take_count;
  logic [3:0][1:0]        lane_rank;
  logic [DEPTH-1:0]       fresh;
  logic [DEPTH-1:0][7:0]  row_in;
  logic [DEPTH-1:0][31:0] product_in;

  always_comb begin
    take_count = '0;
    for (int l = 0; l < 4; l++) begin
      lane_rank[l] = take_count[1:0];
      take_count   = take_count + {2'b00, take[l]};
    end
  end

  always_comb begin
    logic [3:0] free_rank;
    free_rank = '0;
    for (int i = 0; i < DEPTH; i++) begin
      fresh[i]      = ~valid[i] & (free_rank < {1'b0, take_count});
      row_in[i]     = '0;
      product_in[i] = '0;
      for (int l = 0; l < 4; l++) begin
        if (take[l] && ({2'b00, lane_rank[l]} == free_rank)) begin
          row_in[i]     = row_in[i]     | lane_row[l];
          product_in[i] = product_in[i] | lane_product[l];
        end
      end
      free_rank = free_rank + {3'b000, ~valid[i]};
    end
  end

  // ==========================================================================
  // Next state
  // ==========================================================================

  logic [DEPTH-1:0][7:0]        row_next;
  logic [STAGES-1:0]            stage_valid_next;
  logic [STAGES-1:0][7:0]       stage_row_next;
  logic [DEPTH-1:0][STAGES-1:0] in_flight_next;
  logic [DEPTH-1:0][DEPTH-1:0]  same_row_next;
  logic [DEPTH-1:0][DEPTH-1:0]  older_next;

  assign stage_valid_next = {stage_valid, issue_now};
  assign stage_row_next   = {stage_row, issue_row};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      row_next[i] = fresh[i] ? row_in[i] : row[i];
    end

    for (int i = 0; i < DEPTH; i++) begin
      for (int s = 0; s < STAGES; s++) begin
        in_flight_next[i][s] = stage_valid_next[s] & (row_next[i] == stage_row_next[s]);
      end
    end

    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        same_row_next[i][j] = (i != j) && (row_next[i] == row_next[j]);
      end
    end

    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (fresh[i] && fresh[j]) begin
          older_next[j][i] = (j < i);
        end else if (fresh[i]) begin
          older_next[j][i] = 1'b1;
        end else if (fresh[j]) begin
          older_next[j][i] = 1'b0;
        end else begin
          older_next[j][i] = older[j][i];
        end
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      count <= '0;
    end else begin
      valid <= (valid & ~grant) | fresh;
      count <= count + {1'b0, take_count} - {3'b000, issue_now};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fresh[i]) begin
        product[i] <= product_in[i];
      end
    end
    row       <= row_next;
    in_flight <= in_flight_next;
    same_row  <= same_row_next;
    older     <= older_next;
  end

  // Queue checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ({1'b0, take_count} <= 4'(DEPTH) - count);
      assert (count == 4'($countones(valid)));
    end
  end

endmodule
