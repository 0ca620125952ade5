// ============================================================================
// drain.sv : row readout, bank clear and output buffer
// ============================================================================

module drain
  import spmv_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic             row_block_end_taken,
  input  logic [3:0]       bank_idle,
  output logic             memory_owned,
  output logic             drain_read,
  output logic [6:0]       drain_read_address,
  output logic             drain_write,
  output logic [6:0]       drain_write_address,
  input  logic [3:0][63:0] read_data,

  output logic             y_valid,
  input  logic             y_ready,
  output logic             y_last,
  output logic [127:0]     y_data,

  output logic             clear_done,
  output logic             drain_done,
  output logic [1:0]       core_state
);

  localparam logic [1:0] CLEARING     = 2'd0;
  localparam logic [1:0] ACCUMULATING = 2'd1;
  localparam logic [1:0] DRAINING     = 2'd2;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [1:0] state;
  logic [7:0] word;
  logic       drain_pending;
  logic       word_held;
  logic       upper_half;
  logic       spare_valid;
  logic       push;
  logic       push_last;

  // Only the registered occupancy is used here, never y_ready
  assign push      = word_held & ~spare_valid;
  assign push_last = push & upper_half & word[7];

  assign drain_read         = (state == DRAINING) & ~word[7] & (~word_held | (push & upper_half));
  assign drain_read_address = word[6:0];

  // Read ports belong to the drain outside accumulation
  assign memory_owned = ~state[0];
  assign core_state   = state;

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= CLEARING;
      word          <= '0;
      drain_pending <= 1'b0;
      word_held     <= 1'b0;
      upper_half    <= 1'b0;
      clear_done    <= 1'b0;
      drain_done    <= 1'b0;
      drain_write   <= 1'b0;
    end else begin
      drain_done  <= push_last;
      drain_write <= 1'b0;

      case (state)
        CLEARING: begin
          drain_write         <= 1'b1;
          drain_write_address <= word[6:0];
          word                <= word + 8'd1;
          if (word[6:0] == 7'd127) begin
            state      <= ACCUMULATING;
            word       <= '0;
            clear_done <= 1'b1;
          end
        end

        ACCUMULATING: begin
          if (row_block_end_taken) begin
            drain_pending <= 1'b1;
          end
          if (drain_pending && (&bank_idle)) begin
            state         <= DRAINING;
            drain_pending <= 1'b0;
          end
        end

        // The zero write trails its read by one edge, which lets the write
        // ports be driven from registers. The read has already taken the old word.
        DRAINING: begin
          if (drain_read) begin
            drain_write         <= 1'b1;
            drain_write_address <= word[6:0];
            word                <= word + 8'd1;
            word_held           <= 1'b1;
            upper_half          <= 1'b0;
          end else if (push) begin
            upper_half <= 1'b1;
            word_held  <= ~upper_half;
          end
          if (push_last) begin
            state <= ACCUMULATING;
            word  <= '0;
          end
        end

        default: begin
          state <= CLEARING;
          word  <= '0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  logic [127:0] beat;
  logic         head_valid;
  logic         head_free;
  logic [127:0] spare_data;
  logic         spare_last;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      beat[32*b +: 32] = upper_half ? read_data[b][63:32] : read_data[b][31:0];
    end
  end

  assign head_free = ~head_valid | y_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid  <= 1'b0;
      y_last      <= 1'b0;
      spare_valid <= 1'b0;
      spare_last  <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | push;
        if (spare_valid) begin
          y_data <= spare_data;
          y_last <= spare_last;
        end else if (push) begin
          y_data <= beat;
          y_last <= push_last;
        end
      end

      if (spare_valid) begin
        spare_valid <= ~head_free;
      end else if (push && !head_free) begin
        spare_valid <= 1'b1;
        spare_data  <= beat;
        spare_last  <= push_last;
      end
    end
  end

  // One gate after the register, so that no beat is taken at the first edge of a reset
  assign y_valid = head_valid & ~reset;

endmodule
