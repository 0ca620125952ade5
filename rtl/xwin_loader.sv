// ============================================================================
// xwin_loader.sv : x window load port and buffer state
// ============================================================================

module xwin_loader (
  input  logic        clk,
  input  logic        reset,

  input  logic        x_valid,
  output logic        x_ready,
  input  logic [63:0] x_data,

  input  logic        advance,
  input  logic [3:0]  read_end_of_block,

  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic [1:0]  window_loaded
);

  logic       ready;
  logic       fill_buffer;
  logic [5:0] fill_beat;
  logic       release_buffer;

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= ready & x_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      write_data <= x_data;
    end
  end

  assign write_address = {fill_buffer, fill_beat};

  // ==========================================================================
  // Buffer state
  // ==========================================================================

  logic       window_complete;
  logic       window_release;
  logic [1:0] loaded_next;

  assign window_complete = write_enable & (fill_beat == 6'd63);

  // A buffer is freed only as the end-of-block beat's operands enter the
  // operand registers, because a stalled read must never see new data.
  assign window_release = advance & |read_end_of_block;

  always_comb begin
    loaded_next = window_loaded;
    if (window_release) begin
      loaded_next[release_buffer] = 1'b0;
    end
    if (window_complete) begin
      loaded_next[fill_buffer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_loaded  <= 2'b00;
      fill_buffer    <= 1'b0;
      fill_beat      <= 6'd0;
      release_buffer <= 1'b0;
    end else begin
      window_loaded <= loaded_next;
      if (write_enable) begin
        fill_beat <= fill_beat + 1'b1;
      end
      if (window_complete) begin
        fill_buffer <= ~fill_buffer;
      end
      if (window_release) begin
        release_buffer <= ~release_buffer;
      end
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  logic slot_wraps;
  logic target_buffer;
  logic ready_next;

  // The next beat offered lands after the one in the input register and one
  // that may arrive at this edge. Counting the latter keeps x_valid out.
  assign slot_wraps    = ((fill_beat == 6'd63) & (write_enable | ready))
                       | ((fill_beat == 6'd62) & write_enable & ready);
  assign target_buffer = fill_buffer ^ slot_wraps;
  assign ready_next    = ~loaded_next[target_buffer];

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  assign x_ready = ready & ~reset;

endmodule
