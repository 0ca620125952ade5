// ============================================================================
// crossbar.sv : product shuffle to the banks and lane advance
// ============================================================================

module crossbar
  import spmv_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic [3:0]       m2_valid,
  input  logic [3:0][1:0]  m2_bank,
  input  logic [3:0]       m3_valid,
  input  logic [3:0][9:0]  m3_row,
  input  logic [3:0][31:0] m3_product,
  input  logic             m3_row_block_end,

  input  logic [3:0][3:0]  queue_count,
  input  logic [3:0]       issue_now,
  output logic [3:0][3:0]  take,
  output logic [3:0][31:0] lane_product,
  output logic [3:0][7:0]  lane_row,

  output logic [3:0]       advance_lane,
  output logic             advance_entry,
  output logic             row_block_end_taken
);

  localparam int DEPTH = QUEUE_DEPTH;

  // ==========================================================================
  // Take masks
  // ==========================================================================

  logic [3:0]      taken;
  logic [3:0]      pending;
  logic [3:0][1:0] m3_bank;
  logic [3:0][4:0] room;
  logic [3:0][2:0] rank;
  logic [3:0]      take_lane;

  assign pending = m3_valid & ~taken;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      m3_bank[l]      = m3_row[l][1:0];
      lane_product[l] = m3_product[l];
      lane_row[l]     = m3_row[l][9:2];
    end

    for (int b = 0; b < 4; b++) begin
      room[b] = 5'(DEPTH) - {1'b0, queue_count[b]};
    end

    // Products for one bank are taken in lane order, as many as fit
    for (int l = 0; l < 4; l++) begin
      rank[l] = '0;
      for (int k = 0; k < l; k++) begin
        rank[l] = rank[l] + {2'b00, pending[k] && (m3_bank[k] == m3_bank[l])};
      end
      take_lane[l] = pending[l] & ({2'b00, rank[l]} < room[m3_bank[l]]);
    end

    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < 4; l++) begin
        take[b][l] = take_lane[l] & (m3_bank[l] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (reset || advance_lane[l]) begin
        taken[l] <= 1'b0;
      end else begin
        taken[l] <= taken[l] | take_lane[l];
      end
    end
  end

  // ==========================================================================
  // Advance for the next edge
  // ==========================================================================

  // The products counted are those that will sit in M3 after the coming edge,
  // and the queue counts are those after it, with no issue assumed at the
  // edge that the new value controls.
  logic [3:0]      next_valid;
  logic [3:0][1:0] next_bank;
  logic [3:0][4:0] total;
  logic [3:0]      fits;
  logic            advance_next;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      next_valid[l] = advance_lane[l] ? m2_valid[l] : (pending[l] & ~take_lane[l]);
      next_bank[l]  = advance_lane[l] ? m2_bank[l] : m3_bank[l];
    end

    for (int b = 0; b < 4; b++) begin
      total[b] = {1'b0, queue_count[b]};
      for (int l = 0; l < 4; l++) begin
        total[b] = total[b] + {4'b0000, take[b][l]};
        total[b] = total[b] + {4'b0000, next_valid[l] && (next_bank[l] == 2'(b))};
      end

      // Issue arrives late and picks one of two limits
      if (issue_now[b]) begin
        fits[b] = total[b] <= 5'(DEPTH + 1);
      end else begin
        fits[b] = total[b] <= 5'(DEPTH);
      end
    end

    advance_next = &fits;
  end

  // One register per lane and one for the entry. The keep attribute stops
  // synthesis from merging the copies, which are placed beside their loads.
  (* keep = "true" *) logic advance_lane_0;
  (* keep = "true" *) logic advance_lane_1;
  (* keep = "true" *) logic advance_lane_2;
  (* keep = "true" *) logic advance_lane_3;
  (* keep = "true" *) logic advance_entry_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      advance_lane_0 <= 1'b0;
    end else begin
      advance_lane_0 <= advance_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      advance_lane_1 <= 1'b0;
    end else begin
      advance_lane_1 <= advance_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      advance_lane_2 <= 1'b0;
    end else begin
      advance_lane_2 <= advance_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      advance_lane_3 <= 1'b0;
    end else begin
      advance_lane_3 <= advance_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      advance_entry_copy <= 1'b0;
    end else begin
      advance_entry_copy <= advance_next;
    end
  end

  assign advance_lane  = {advance_lane_3, advance_lane_2, advance_lane_1, advance_lane_0};
  assign advance_entry = advance_entry_copy;

  // ==========================================================================
  // Row block end
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      row_block_end_taken <= 1'b0;
    end else begin
      row_block_end_taken <= advance_lane_0 & m3_row_block_end;
    end
  end

  // Lanes move only when every M3 product goes at the same edge
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int l = 0; l < 4; l++) begin
        assert (!(advance_lane[l] && pending[l] && !take_lane[l]));
      end
    end
  end

endmodule
