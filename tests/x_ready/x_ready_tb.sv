// ============================================================================
// x_ready_tb.sv : x_ready against the state of the window buffers
// ============================================================================

`timescale 1ns/1ps

module x_ready_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real RING_PERIOD_NS     = 5.0;
  localparam real RING_PHASE_NS      = 1.37;
  localparam real RUN_LIMIT_NS       = 40000.0;
  localparam int  WINDOW_BEATS       = 64;
  localparam int  X_BEATS            = 3 * WINDOW_BEATS;
  localparam int  DRAIN_BEATS        = 256;
  localparam int  RISE_LIMIT         = 10;
  localparam int  HOLD_EDGES         = 64;
  localparam int  MAX_PRINTED_ERRORS = 20;

  // A window buffer is released at the edge at which the operands of its
  // end-of-block beat enter the operand registers. That edge comes before
  // the partial sum's write, 12 edges after the beat is taken without
  // contention, so x_ready must be high after edge T + 12 at the latest.
  localparam int  RELEASE_LIMIT      = 12;

  real clk_period_ns;
  int  gap_percent;
  int  seed;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         nz_valid = 1'b0;
  logic         nz_ready;
  logic [255:0] nz_data  = '0;
  logic         x_valid  = 1'b0;
  logic         x_ready;
  logic [63:0]  x_data   = '0;
  logic         y_valid;
  logic         y_ready  = 1'b1;
  logic         y_last;
  logic [127:0] y_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_frame;
  logic [16:0]  scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.176;
    end
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  spmv_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .nz_valid       (nz_valid),
    .nz_ready       (nz_ready),
    .nz_data        (nz_data),
    .x_valid        (x_valid),
    .x_ready        (x_ready),
    .x_data         (x_data),
    .y_valid        (y_valid),
    .y_ready        (y_ready),
    .y_last         (y_last),
    .y_data         (y_data),
    .ring_in_valid  (1'b0),
    .ring_in_frame  (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_PRINTED_ERRORS) begin
      $display("BENCH ERROR %0t: %s", $time, message);
    end
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // Each edge is judged on the values that the previous edge left
  typedef enum int {IN_RESET, LOAD_TWO, BOTH_LOADED, RELEASE, LOAD_THIRD, THIRD_LOADED} phase_t;

  phase_t phase            = IN_RESET;
  longint edge_count       = 0;
  longint phase_edge       = 0;
  longint nz_take_edge     = -1;
  int     x_taken          = 0;
  int     y_taken          = 0;
  bit     sent_nz          = 1'b0;
  bit     window0_released = 1'b0;

  // The beat whose buffer decides x_ready after an edge: the next beat, or
  // the one after it where x_ready was high at the edge and no beat was
  // taken there
  int     deciding_beat    = 0;
  bit     expected_ready;
  string  buffer_state;
  int     ahead_edges      = 0;

  task automatic enter(phase_t next);
    phase      = next;
    phase_edge = edge_count;
  endtask

  // Windows 0 and 1 fill buffers 0 and 1 after the reset, and window 2
  // fills buffer 0 once window 0 is released. Window 1 is never released.
  function automatic bit buffer_free(int beat);
    return (beat < 2 * WINDOW_BEATS) || (window0_released && beat < X_BEATS);
  endfunction

  always @(posedge clk) begin
    edge_count++;

    if (phase != IN_RESET && $isunknown({x_ready, nz_ready, y_valid})) begin
      fail("x_ready, nz_ready or y_valid unknown after the core reset release");
    end

    // Window 0's release is seen as x_ready's rise, within the bound
    if (phase == RELEASE && x_ready === 1'b1) begin
      $display("BENCH NOTE x_ready high after edge T + %0d, window 0's end-of-block beat taken at edge T",
               edge_count - 1 - nz_take_edge);
      window0_released = 1'b1;
      enter(LOAD_THIRD);
    end
    if (phase == RELEASE && x_ready !== 1'b1 && edge_count > nz_take_edge + RELEASE_LIMIT) begin
      fail($sformatf("x_ready still low %0d edges after the end-of-block beat of window 0 was taken",
                     edge_count - 1 - nz_take_edge));
    end

    // x_ready against the buffer of the deciding beat
    expected_ready = buffer_free(deciding_beat);
    if (phase != IN_RESET && phase != RELEASE && expected_ready != buffer_free(x_taken)) begin
      ahead_edges++;
    end
    if (phase != IN_RESET && phase != RELEASE && x_ready !== expected_ready) begin
      buffer_state = expected_ready ? "free" : "not free";
      fail($sformatf("x_ready %b, expected %b: %0d x beats taken, buffer %0d of beat %0d %s",
                     x_ready, expected_ready, x_taken, (deciding_beat / WINDOW_BEATS) % 2, deciding_beat,
                     buffer_state));
    end
    deciding_beat = x_taken + int'(x_ready === 1'b1);

    if (y_valid === 1'b1 && y_ready === 1'b1) begin
      y_taken++;
      if (y_last !== (y_taken == DRAIN_BEATS)) begin
        fail($sformatf("y_last %b on drain beat %0d", y_last, y_taken - 1));
      end
    end

    if (nz_valid === 1'b1 && nz_ready === 1'b1) begin
      nz_take_edge = edge_count;
      if (phase != BOTH_LOADED) begin
        fail($sformatf("nonzero beat taken in phase %s", phase.name()));
      end
      enter(RELEASE);
    end

    if (x_valid === 1'b1 && x_ready === 1'b1) begin
      x_taken++;
      if (x_taken == 2 * WINDOW_BEATS) begin
        enter(BOTH_LOADED);
      end else if (x_taken == X_BEATS) begin
        enter(THIRD_LOADED);
      end
    end
  end

  // ==========================================================================
  // x driver
  // ==========================================================================

  // Each beat carries its position, so that the beats are distinct. The
  // gaps come from a xorshift generator of the bench's own, so that a seed
  // gives the same run in every simulator. Where there are gaps, the last
  // beat of each window is also held back for one cycle, which makes x_ready
  // follow the beat after it.
  int          x_offered = 0;
  int unsigned gap_state;
  bit          last_held = 1'b0;

  function automatic bit offer_now();
    gap_state ^= gap_state << 13;
    gap_state ^= gap_state >> 17;
    gap_state ^= gap_state << 5;
    if (gap_percent > 0 && x_offered % WINDOW_BEATS == WINDOW_BEATS - 1 && !last_held) begin
      last_held = 1'b1;
      return 1'b0;
    end
    if ((gap_state % 100) < gap_percent) begin
      return 1'b0;
    end
    last_held = 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (!x_valid || x_ready) begin
      if (phase != IN_RESET && x_offered < X_BEATS && offer_now()) begin
        x_valid   <= 1'b1;
        x_data    <= {16'h3f80, 16'(x_offered), 16'h4000, 16'(x_offered)};
        x_offered <= x_offered + 1;
      end else begin
        x_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Nonzero beat
  // ==========================================================================

  // One valid entry in lane 0, row 0 and column 0, with end_of_block set.
  // With COL_BLOCKS at its reset value of 1 it also ends the row block.
  localparam logic [63:0] END_ENTRY = {13'd0, 1'b1, 1'b1, 7'd0, 10'd0, 32'h3f80_0000};

  always @(posedge clk) begin
    if (nz_valid && nz_ready) begin
      nz_valid <= 1'b0;
      nz_data  <= '0;
    end else if (!sent_nz && phase == BOTH_LOADED && edge_count >= phase_edge + HOLD_EDGES) begin
      nz_valid <= 1'b1;
      nz_data  <= {192'd0, END_ENTRY};
      sent_nz  <= 1'b1;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("x_gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    gap_state = 32'h9e37_79b9 ^ seed;
    $display("BENCH START x_ready seed %0d, x gaps %0d%%, period %0.3f ns", seed, gap_percent, clk_period_ns);

    // The ring reset acts before the core reset is released
    repeat (5) @(posedge ring_clk);
    @(negedge clk);
    #(0.3 * clk_period_ns);
    rst_n = 1'b1;
    #(2.1);
    ring_rst_n = 1'b1;

    for (int edge_index = 0; edge_index < RISE_LIMIT && x_ready !== 1'b1; edge_index++) begin
      @(posedge clk);
    end
    if (x_ready !== 1'b1) begin
      fail($sformatf("x_ready not high within %0d edges of the core reset pin's release", RISE_LIMIT));
    end
    @(negedge clk);
    enter(LOAD_TWO);

    wait (y_taken == DRAIN_BEATS && x_taken == X_BEATS);
    repeat (HOLD_EDGES) @(posedge clk);

    if (!sent_nz || nz_take_edge < 0) begin
      fail("the nonzero beat was never taken");
    end
    $display("BENCH NOTE x_ready followed the beat after the next one at %0d edges", ahead_edges);
    if (gap_percent > 0 && ahead_edges == 0) begin
      fail("no edge in which x_ready follows the beat after the next one, though the run has gaps");
    end
    $display("BENCH RESULT x_ready: %0d x beats, %0d drain beats, %0d errors", x_taken, y_taken, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: run still going at %0.0f ns (phase %s, %0d x beats, %0d drain beats)",
                   RUN_LIMIT_NS, phase.name(), x_taken, y_taken));
    $display("BENCH RESULT x_ready: %0d x beats, %0d drain beats, %0d errors", x_taken, y_taken, error_count);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
