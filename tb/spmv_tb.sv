// ============================================================================
// spmv_tb.sv : self-checking top-level testbench of the engine
// ============================================================================

`timescale 1ns/1ps

module spmv_tb;

  import spmv_pkg::*;
  import bench_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Edges from the last partial-sum write to the first y_valid of a row block
  localparam int DRAIN_OFFSET       = 3;

  localparam int CLEAR_CYCLES       = 128;
  localparam int PROGRESS_LIMIT     = 20000;
  localparam real RUN_LIMIT_NS      = 400000.0;
  localparam real RING_PERIOD_NS    = 5.0;
  localparam real RING_PHASE_NS     = 1.37;
  localparam int MAX_NZ_BEATS       = 8192;
  localparam int MAX_X_BEATS        = 1024;
  localparam int MAX_Y_BEATS        = 1024;
  localparam int MAX_PRINTED_ERRORS = 40;

  string test_name;
  int    seed;
  bit    watch_clock_gates;
  real   clk_period_ns;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         nz_valid = 1'b0;
  logic         nz_ready;
  logic [255:0] nz_data  = '0;
  logic         x_valid  = 1'b0;
  logic         x_ready;
  logic [63:0]  x_data   = '0;
  logic         y_valid;
  logic         y_ready  = 1'b0;
  logic         y_last;
  logic [127:0] y_data;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_frame = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_frame;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.176;
    end
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd phase so that its edges walk across the core clock.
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
    .ring_in_valid  (ring_in_valid),
    .ring_in_frame  (ring_in_frame),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  always @(scan_en) begin
    scan_enable_level = (scan_en === 1'b1);
  end

  // ==========================================================================
  // Errors and cycle count
  // ==========================================================================

  int     error_count = 0;
  longint cycle       = 0;
  longint last_progress_cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_PRINTED_ERRORS) begin
      $display("BENCH ERROR %0t cycle %0d %s: %s", $time, cycle, test_name, message);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Reset timing expected at the ports
  // ==========================================================================

  // The bench keeps its own copy of the specified reset timing (asserted at the
  // second edge after the pin falls, released at the third after it rises) and
  // holds the handshake outputs to it.
  logic core_pin_seen = 1'b0;
  logic core_sync     = 1'b0;
  logic core_reset    = 1'b1;
  logic ring_pin_seen = 1'b0;
  logic ring_sync     = 1'b0;
  logic ring_reset    = 1'b1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_pin_seen <= 1'b0;
    end else begin
      core_pin_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    core_sync  <= core_pin_seen;
    core_reset <= ~core_sync;
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_pin_seen <= 1'b0;
    end else begin
      ring_pin_seen <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    ring_sync  <= ring_pin_seen;
    ring_reset <= ~ring_sync;
  end

  // Checks start once the first reset has reached the design
  logic   checks_on      = 1'b0;
  logic   ring_checks_on = 1'b0;
  longint release_cycle  = -1;
  int     drained_since_reset = 0;

  // Port timing after release edge R, counted at each edge from the values
  // that the previous edge left: x_ready is high after R + 1, nz_ready after
  // R + 129, and the first transfers can complete at R + 2 and R + 130.
  localparam int X_READY_EDGE  = 1;
  localparam int NZ_READY_EDGE = CLEAR_CYCLES + 1;

  int     edges_since_release = -1;
  int     clear_cycles_seen   = -1;
  int     first_x_edge        = -1;
  int     first_nz_edge       = -1;
  realtime first_nz_time      = 0.0;

  always @(posedge clk) begin
    if (core_reset) begin
      release_cycle       <= -1;
      edges_since_release = -1;
      clear_cycles_seen   = -1;
      first_x_edge        = -1;
      first_nz_edge       = -1;
    end else begin
      if (release_cycle < 0) begin
        release_cycle <= cycle;
      end
      if (edges_since_release <= NZ_READY_EDGE) begin
        edges_since_release++;
      end
      if (x_valid === 1'b1 && x_ready === 1'b1 && first_x_edge < 0) begin
        first_x_edge = edges_since_release + 1;
      end
      if (nz_valid === 1'b1 && nz_ready === 1'b1 && first_nz_edge < 0) begin
        first_nz_edge = edges_since_release + 1;
        first_nz_time = $realtime;
      end
    end

    // Ports closed in reset
    if (checks_on && core_reset) begin
      if (nz_ready !== 1'b0 || x_ready !== 1'b0 || y_valid !== 1'b0) begin
        fail($sformatf("handshake output high in core reset (nz_ready %b x_ready %b y_valid %b)",
                       nz_ready, x_ready, y_valid));
      end
    end

    // Port timing after the release
    if (checks_on && !core_reset && edges_since_release <= NZ_READY_EDGE) begin
      if (edges_since_release <= X_READY_EDGE && x_ready !== (edges_since_release == X_READY_EDGE)) begin
        fail($sformatf("x_ready %b after edge R + %0d of a core reset release, expected to rise at R + %0d",
                       x_ready, edges_since_release, X_READY_EDGE));
      end
      if (nz_ready !== (edges_since_release >= NZ_READY_EDGE)) begin
        fail($sformatf("nz_ready %b after edge R + %0d of a core reset release, expected high from R + %0d",
                       nz_ready, edges_since_release, NZ_READY_EDGE));
      end
      if (y_valid !== 1'b0) begin
        fail("y_valid high during the bank clear");
      end
      if (nz_ready === 1'b1 && clear_cycles_seen < 0) begin
        clear_cycles_seen = edges_since_release;
      end
    end

    // Unknown outputs
    if (checks_on && !core_reset) begin
      if ($isunknown({nz_ready, x_ready, y_valid})) begin
        fail("nz_ready, x_ready or y_valid unknown");
      end
      if (y_valid === 1'b1 && $isunknown({y_last, y_data})) begin
        fail("y_data or y_last unknown while y_valid");
      end
    end
  end

  // Outputs come from registers, so they change only at their clock's edge,
  // even when a reset pin falls between edges.
  realtime core_edge_time = 0.0;
  realtime ring_edge_time = 0.0;

  always @(posedge clk) begin
    core_edge_time = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
  end

  always @(nz_ready or x_ready or y_valid or y_last or y_data) begin
    if (checks_on && $realtime != core_edge_time) begin
      fail($sformatf("a core output changed at %0.3f ns, between clock edges (nz_ready %b x_ready %b y_valid %b)",
                     $realtime, nz_ready, x_ready, y_valid));
    end
  end

  always @(ring_out_valid or ring_out_frame) begin
    if (ring_checks_on && $realtime != ring_edge_time) begin
      fail($sformatf("a ring output changed at %0.3f ns, between ring clock edges", $realtime));
    end
  end

  // ==========================================================================
  // Nonzero driver
  // ==========================================================================

  stimulus      stim = new();
  logic [1:0]   nz_tag = '0;
  int           nz_stall_percent    = 0;
  int           nz_withdraw_percent = 0;
  bit           nz_enable = 1'b1;
  bit           nz_abort  = 1'b0;
  int           nz_taken  = 0;
  int           products_taken = 0;
  longint       nz_first_cycle = -1;
  longint       nz_last_cycle  = -1;
  int           row_block_ends_taken = 0;
  int           nz_taken_at_row_end  = 0;

  // Beats and their edges, kept while a timed row block runs
  bit           timing_record = 1'b0;
  longint       timed_edges[$];
  logic [255:0] timed_beats[$];

  function automatic int beat_products(logic [255:0] beat);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      count += int'(beat[ENTRY_BITS * lane + ENTRY_VALID]);
    end
    return count;
  endfunction

  function automatic int beat_end_flags(logic [255:0] beat);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      count += int'(beat[ENTRY_BITS * lane + END_OF_BLOCK]);
    end
    return count;
  endfunction

  always @(posedge clk) begin
    if (nz_valid && nz_ready) begin
      nz_taken++;
      products_taken += beat_products(nz_data);
      if (nz_first_cycle < 0) begin
        nz_first_cycle = cycle;
      end
      nz_last_cycle = cycle;
      if (nz_tag[0]) begin
        row_block_ends_taken++;
        nz_taken_at_row_end = nz_taken;
      end
      if (timing_record) begin
        timed_edges.push_back(cycle);
        timed_beats.push_back(nz_data);
      end
      last_progress_cycle = cycle;
    end

    if (nz_abort || !nz_valid || nz_ready) begin
      nz_abort = 1'b0;
      if (nz_enable && stim.nz_beats.size() > 0 && !random_percent(nz_stall_percent)) begin
        nz_valid <= 1'b1;
        nz_data  <= stim.nz_beats.pop_front();
        nz_tag   <= stim.nz_tags.pop_front();
      end else begin
        nz_valid <= 1'b0;
        nz_data  <= random_wide();
        nz_tag   <= '0;
      end
    end else if (random_percent(nz_withdraw_percent)) begin
      stim.nz_beats.push_front(nz_data);
      stim.nz_tags.push_front(nz_tag);
      nz_valid <= 1'b0;
      nz_data  <= random_wide();
      nz_tag   <= '0;
    end
  end

  // ==========================================================================
  // x driver
  // ==========================================================================

  int          x_stall_percent = 0;
  bit          x_enable = 1'b1;
  bit          x_abort  = 1'b0;
  int          x_taken  = 0;

  always @(posedge clk) begin
    if (x_valid && x_ready) begin
      x_taken++;
      last_progress_cycle = cycle;
    end

    if (x_abort || !x_valid || x_ready) begin
      x_abort = 1'b0;
      if (x_enable && stim.x_beats.size() > 0 && !random_percent(x_stall_percent)) begin
        x_valid <= 1'b1;
        x_data  <= stim.x_beats.pop_front();
      end else begin
        x_valid <= 1'b0;
        x_data  <= 64'(random_wide());
      end
    end
  end

  // ==========================================================================
  // Drain sink and scoreboard
  // ==========================================================================

  typedef enum int {Y_ALWAYS, Y_TOGGLE, Y_RANDOM, Y_SPELLS, Y_LOW, Y_HOLD_LAST} y_mode_t;

  y_mode_t      y_mode = Y_ALWAYS;
  int           y_ready_percent = 50;
  int           y_spell = 0;
  int           y_index = 0;
  int           y_taken = 0;
  longint       y_first_valid_cycle = -1;

  always @(posedge clk) begin
    // Outputs mean nothing at power-up until the first reset has acted
    if (checks_on && y_valid === 1'b1 && y_first_valid_cycle < 0) begin
      y_first_valid_cycle = cycle;
    end

    if (core_reset) begin
      drained_since_reset = 0;
    end

    if (checks_on && y_valid === 1'b1 && y_ready === 1'b1) begin
      check_drain_beat(y_data, y_last);
      y_taken++;
      last_progress_cycle = cycle;
    end

    case (y_mode)
      Y_ALWAYS:    y_ready <= 1'b1;
      Y_TOGGLE:    y_ready <= ~y_ready;
      Y_RANDOM:    y_ready <= random_percent(y_ready_percent);
      Y_LOW:       y_ready <= 1'b0;
      Y_HOLD_LAST: y_ready <= (y_index % 256) < 254;
      Y_SPELLS: begin
        if (y_spell == 0) begin
          y_ready <= ~y_ready;
          y_spell = y_ready ? random_range(100, 400) : random_range(1, 40);
        end else begin
          y_spell--;
        end
      end
      default:     y_ready <= 1'b1;
    endcase
  end

  function automatic void check_drain_beat(logic [127:0] data, logic last);
    logic [127:0] expected;
    int           beat;
    beat = y_index % 256;
    if (stim.y_beats.size() == 0) begin
      fail($sformatf("drain beat %0d not expected (got %h)", y_index, data));
      y_index++;
      return;
    end
    expected = stim.y_beats.pop_front();
    for (int word = 0; word < 4; word++) begin
      if (data[32 * word +: 32] !== expected[32 * word +: 32]) begin
        fail($sformatf("drain beat %0d (row block %0d, row %0d): expected %h got %h",
                       y_index, y_index / 256, 4 * beat + word,
                       expected[32 * word +: 32], data[32 * word +: 32]));
      end
    end
    if (last !== (beat == 255)) begin
      fail($sformatf("drain beat %0d: y_last %b, expected %b", y_index, last, beat == 255));
    end
    if (beat == 255) begin
      drained_since_reset++;
    end
    y_index++;
  endfunction

  // ==========================================================================
  // Port rules
  // ==========================================================================

  int nz_port_transfers, nz_port_violations;
  int x_port_transfers,  x_port_violations;
  int y_port_transfers,  y_port_violations;

  handshake_monitor #(.NAME("nz"), .WIDTH(256), .HOLD_RULE(1'b0)) nz_monitor (
    .clk        (clk),
    .enable     (checks_on),
    .in_reset   (core_reset),
    .valid      (nz_valid),
    .ready      (nz_ready),
    .payload    (nz_data),
    .transfers  (nz_port_transfers),
    .violations (nz_port_violations)
  );

  handshake_monitor #(.NAME("x"), .WIDTH(64), .HOLD_RULE(1'b0)) x_monitor (
    .clk        (clk),
    .enable     (checks_on),
    .in_reset   (core_reset),
    .valid      (x_valid),
    .ready      (x_ready),
    .payload    (x_data),
    .transfers  (x_port_transfers),
    .violations (x_port_violations)
  );

  handshake_monitor #(.NAME("y"), .WIDTH(129), .HOLD_RULE(1'b1)) y_monitor (
    .clk        (clk),
    .enable     (checks_on),
    .in_reset   (core_reset),
    .valid      (y_valid),
    .ready      (y_ready),
    .payload    ({y_last, y_data}),
    .transfers  (y_port_transfers),
    .violations (y_port_violations)
  );

  // ==========================================================================
  // Output buffer and entry stop
  // ==========================================================================

  // The bench follows the two-entry output buffer from the ports. Once a row
  // block's first drain beat has shown, the drain must push at every edge at
  // which the second entry is empty, which fixes the edge at which the row
  // block's last beat enters the buffer. A first push into a buffer that still
  // holds a beat is hidden, and is counted when the head is taken.
  int buffer_count   = 0;
  int beats_pushed   = 0;
  bit drain_pushing  = 1'b0;

  // A stop lasts from a row block's last end-of-block beat until nz_ready is
  // due high again, two edges after the row block's last drain beat enters
  // the buffer.
  int row_ends_since_reset = 0;
  int stops_released       = 0;
  int stop_extra_beats     = 0;
  bit stop_held_end        = 1'b0;
  int reopen_countdown     = 0;

  int end_beats_taken      = 0;
  int x_taken_since_reset  = 0;

  function automatic void count_push();
    beats_pushed++;
    if (beats_pushed % 256 == 0) begin
      drain_pushing = 1'b0;
      reopen_countdown = 2;
      if (row_ends_since_reset <= stops_released) begin
        fail("a row block's last drain beat entered the buffer before its last end-of-block beat was taken");
      end
    end else begin
      drain_pushing = 1'b1;
    end
  endfunction

  always @(posedge clk) begin
    bit pop;
    bit push;
    bit taken;

    if (core_reset) begin
      buffer_count         = 0;
      beats_pushed         = 0;
      drain_pushing        = 1'b0;
      row_ends_since_reset = 0;
      stops_released       = 0;
      stop_extra_beats     = 0;
      stop_held_end        = 1'b0;
      reopen_countdown     = 0;
      end_beats_taken      = 0;
      x_taken_since_reset  = 0;
    end else if (checks_on) begin

      // Window limit
      if (x_valid && x_ready) begin
        x_taken_since_reset++;
        if (x_taken_since_reset > X_BEATS * (end_beats_taken + 2)) begin
          fail($sformatf("x beat %0d taken with only %0d column blocks ended, beyond two windows",
                         x_taken_since_reset, end_beats_taken));
        end
      end

      // Entry stop
      taken = nz_valid && nz_ready;
      if (row_ends_since_reset > stops_released) begin
        if (reopen_countdown == 1) begin
          if (nz_ready !== !stop_held_end) begin
            fail($sformatf("nz_ready %b two edges after the last drain beat entered the output buffer, expected %b",
                           nz_ready, !stop_held_end));
          end
          stops_released++;
          stop_extra_beats = 0;
          stop_held_end    = 1'b0;
          reopen_countdown = 0;
        end else begin
          if (nz_ready === 1'b1 && stop_extra_beats >= 1) begin
            fail("nz_ready high during a drain with a beat of the next row block already taken");
          end
          if (taken) begin
            stop_extra_beats++;
            stop_held_end = nz_tag[0];
          end
          if (reopen_countdown == 2) begin
            reopen_countdown = 1;
          end
        end
      end
      if (taken) begin
        end_beats_taken += beat_end_flags(nz_data);
        if (nz_tag[0]) begin
          row_ends_since_reset++;
        end
      end

      // Buffer after the previous edge
      if (drain_pushing) begin
        if (y_valid !== (buffer_count > 0)) begin
          fail($sformatf("y_valid %b with %0d drain beats due in the output buffer (beat %0d of the row block)",
                         y_valid, buffer_count, beats_pushed % 256));
          buffer_count = (y_valid === 1'b1) ? 1 : 0;
        end
      end else if (y_valid === 1'b1 && buffer_count == 0) begin
        buffer_count = 1;
        count_push();
      end else if (y_valid !== 1'b1 && buffer_count > 0) begin
        fail("a drain beat left the output buffer without being taken");
        buffer_count = 0;
      end

      // This edge
      pop  = (y_valid === 1'b1 && y_ready === 1'b1);
      push = drain_pushing && buffer_count < 2;
      buffer_count = buffer_count - int'(pop) + int'(push);
      if (push) begin
        count_push();
      end
    end
  end

  // ==========================================================================
  // Ring driver and monitor
  // ==========================================================================

  logic [48:0] ring_queue[$];
  logic [47:0] ring_responses[$];
  bit          ring_expect_valid = 1'b0;
  logic [47:0] ring_expect_frame = '0;
  bit          ring_expect_status = 1'b0;
  logic [15:0] ring_col_blocks = 16'd1;
  int          ring_frames_out = 0;

  always @(posedge ring_clk) begin
    logic [48:0] offered;
    if (ring_queue.size() > 0) begin
      offered = ring_queue.pop_front();
      ring_in_valid <= offered[48];
      ring_in_frame <= offered[48] ? offered[47:0] : 48'(random_wide());
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_frame <= 48'(random_wide());
    end
  end

  function automatic logic [31:0] ring_register(logic [7:0] address);
    case (address)
      ADDRESS_ID:         return ID_VALUE;
      ADDRESS_COL_BLOCKS: return {16'd0, ring_col_blocks};
      default:            return 32'd0;
    endcase
  endfunction

  always @(posedge ring_clk) begin
    logic        expected_valid;
    logic [1:0]  kind;
    logic [5:0]  hop;
    logic [7:0]  address;
    logic [31:0] data;

    // Outgoing frame
    expected_valid = ring_expect_valid && !ring_reset;
    if (ring_checks_on) begin
      if (ring_out_valid !== expected_valid) begin
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expected_valid));
      end else if (expected_valid) begin
        if (ring_expect_status) begin
          if (ring_out_frame[47:32] !== ring_expect_frame[47:32]) begin
            fail($sformatf("ring status response %h, expected %h with any data",
                           ring_out_frame, ring_expect_frame));
          end
          if (ring_out_frame[19] !== 1'b0 || ring_out_frame[17:16] === 2'd3) begin
            fail($sformatf("STATUS %h has bit 19 set or core state 3", ring_out_frame[31:0]));
          end
        end else if (ring_out_frame !== ring_expect_frame) begin
          fail($sformatf("ring frame out %h, expected %h", ring_out_frame, ring_expect_frame));
        end
        ring_frames_out++;
        ring_responses.push_back(ring_out_frame);
      end
    end

    // Frame taken at this edge
    {kind, hop, address, data} = ring_in_frame;
    ring_expect_status = 1'b0;
    if (ring_reset) begin
      ring_expect_valid = 1'b0;
      ring_col_blocks   = 16'd1;
    end else if (ring_in_valid !== 1'b1) begin
      ring_expect_valid = 1'b0;
    end else begin
      ring_expect_valid = 1'b1;
      ring_expect_frame = ring_in_frame;
      if ((kind == KIND_WRITE || kind == KIND_READ) && hop != 0) begin
        ring_expect_frame[45:40] = hop - 6'd1;
      end else if (kind == KIND_WRITE) begin
        ring_expect_frame[47:46] = KIND_RESPONSE;
        if (address == ADDRESS_COL_BLOCKS) begin
          ring_col_blocks = (data[15:0] == 0) ? 16'd1 : data[15:0];
        end
      end else if (kind == KIND_READ) begin
        ring_expect_frame[47:46] = KIND_RESPONSE;
        ring_expect_frame[31:0]  = ring_register(address);
        ring_expect_status       = (address == ADDRESS_STATUS);
      end
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================

  task automatic ring_access(input logic [47:0] frame, output logic [47:0] response);
    int waited;
    ring_responses.delete();
    ring_queue.push_back({1'b1, frame});
    waited = 0;
    while (ring_responses.size() == 0 && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    #0.01;
    if (ring_responses.size() == 0) begin
      fail($sformatf("no ring response to frame %h", frame));
      response = '0;
    end else begin
      response = ring_responses.pop_front();
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [47:0] response;
    ring_access(make_frame(KIND_READ, 6'd0, address, 32'd0), response);
    data = response[31:0];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [47:0] response;
    ring_access(make_frame(KIND_WRITE, 6'd0, address, data), response);
  endtask

  task automatic wait_settings_sent();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ring_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[18] && polls < 200);
    if (status[18]) begin
      fail("STATUS[18] stays high after a COL_BLOCKS write");
    end
  endtask

  task automatic set_col_blocks(input int count);
    ring_write(ADDRESS_COL_BLOCKS, 32'(count));
    wait_settings_sent();
  endtask

  task automatic expect_status(input int count, input logic [1:0] state, input int drained, input string where);
    logic [31:0] status;
    logic [31:0] expected;
    expected = {12'(drained), 1'b0, 1'b0, state, 16'(count)};
    repeat (12) @(posedge ring_clk);
    ring_read(ADDRESS_STATUS, status);
    if (status !== expected) begin
      fail($sformatf("STATUS %s: expected %h got %h", where, expected, status));
    end
  endtask

  // ==========================================================================
  // Model cases
  // ==========================================================================

  logic [31:0]  case_size [0:15];
  logic [255:0] case_nz   [0:MAX_NZ_BEATS-1];
  logic [63:0]  case_x    [0:MAX_X_BEATS-1];
  logic [127:0] case_y    [0:MAX_Y_BEATS-1];

  function automatic bit case_exists(string name);
    int handle;
    handle = $fopen({"tests/cases/", name, "/size.hex"}, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Loads a case folder and queues it whole. Returns the row blocks it holds.
  function automatic int queue_case(string name);
    int nz_count, x_count, y_count, row_blocks, row_block, column_blocks, ends;
    if (!case_exists(name)) begin
      fail({"case folder tests/cases/", name, " is missing"});
      return 0;
    end
    $readmemh({"tests/cases/", name, "/size.hex"}, case_size);
    nz_count   = int'(case_size[0]);
    x_count    = int'(case_size[1]);
    y_count    = int'(case_size[2]);
    row_blocks = int'(case_size[4]);
    if (nz_count > MAX_NZ_BEATS || x_count > MAX_X_BEATS || y_count > MAX_Y_BEATS || y_count != 256 * row_blocks) begin
      fail($sformatf("case %s has sizes %0d %0d %0d beyond the bench", name, nz_count, x_count, y_count));
      return 0;
    end
    $readmemh({"tests/cases/", name, "/nz.hex"}, case_nz, 0, nz_count - 1);
    $readmemh({"tests/cases/", name, "/x.hex"}, case_x, 0, x_count - 1);
    $readmemh({"tests/cases/", name, "/y.hex"}, case_y, 0, y_count - 1);

    row_block     = 0;
    column_blocks = 0;
    for (int i = 0; i < nz_count; i++) begin
      ends = beat_end_flags(case_nz[i]);
      column_blocks += ends;
      stim.nz_beats.push_back(case_nz[i]);
      if (ends != 0 && column_blocks == case_column_blocks(row_block)) begin
        stim.nz_tags.push_back(2'b01);
        row_block++;
        column_blocks = 0;
      end else begin
        stim.nz_tags.push_back(2'b00);
      end
    end
    for (int i = 0; i < x_count; i++) begin
      stim.x_beats.push_back(case_x[i]);
    end
    for (int i = 0; i < y_count; i++) begin
      stim.y_beats.push_back(case_y[i]);
    end
    if (row_block != row_blocks) begin
      fail($sformatf("case %s: %0d row blocks found in its beats, %0d stated", name, row_block, row_blocks));
    end
    return row_blocks;
  endfunction

  function automatic int case_column_blocks(int row_block);
    if (row_block <= 10 && case_size[5 + row_block] != 0) begin
      return int'(case_size[5 + row_block]);
    end
    return int'(case_size[3]);
  endfunction

  // ==========================================================================
  // Flow helpers
  // ==========================================================================

  function automatic bit traffic_done();
    return stim.nz_beats.size() == 0 && !nz_valid && stim.x_beats.size() == 0 && !x_valid && stim.y_beats.size() == 0;
  endfunction

  task automatic wait_traffic_done();
    while (!traffic_done()) begin
      @(posedge clk);
      if (cycle - last_progress_cycle > PROGRESS_LIMIT) begin
        fail($sformatf("watchdog: no transfer for %0d cycles with %0d nz, %0d x and %0d y beats outstanding",
                       PROGRESS_LIMIT, stim.nz_beats.size(), stim.x_beats.size(), stim.y_beats.size()));
        finish_run();
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_nz_taken(input int count);
    while (nz_taken < count) begin
      @(posedge clk);
      if (cycle - last_progress_cycle > PROGRESS_LIMIT) begin
        fail("watchdog: nonzero beats not taken");
        finish_run();
      end
    end
  endtask

  // Empties every queue and the offered beats, for a core reset.
  task automatic discard_traffic();
    @(negedge clk);
    stim.discard();
    y_index  = 0;
    nz_abort = 1'b1;
    x_abort  = 1'b1;
  endtask

  task automatic apply_core_reset(input real phase, input real low_ns);
    @(posedge clk);
    #(phase * clk_period_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_released();
    while (core_reset || release_cycle < 0) begin
      @(posedge clk);
    end
  endtask

  // Both pins low for five edges of their clocks, as at power-up, where they
  // start low and the first edges stand in for the fall. Each pin falls in the
  // middle of its own clock's cycle.
  task automatic reset_both_domains();
    if (ring_rst_n) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
    end
    if (rst_n) begin
      @(negedge clk);
      rst_n = 1'b0;
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    checks_on      = 1'b1;
    gate_checks_on = 1'b1;
    repeat (5) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_checks_on = 1'b1;
    #(0.3 * clk_period_ns);
    rst_n = 1'b1;
    #(2.1);
    ring_rst_n = 1'b1;
    wait_core_released();
    while (ring_reset) begin
      @(posedge ring_clk);
    end
    while (nz_ready !== 1'b1) begin
      @(posedge clk);
    end
  endtask

  task automatic finish_run();
    wait_cycles(20);
    if (watch_clock_gates) begin
      if (gate_names.size() != LANES + BANKS) begin
        fail($sformatf("%0d clock gates watched, expected one in each lane and bank", gate_names.size()));
      end
      foreach (gate_names[gate]) begin
        $display("BENCH NOTE %s: closed at %0d edges, open on scan_en alone at %0d",
                 gate_names[gate], gate_closed_edges[gate], gate_scan_edges[gate]);
      end
    end
    error_count += gate_errors;
    if (nz_port_transfers != nz_taken || x_port_transfers != x_taken || y_port_transfers != y_taken) begin
      fail($sformatf("transfer counts differ: nz %0d/%0d x %0d/%0d y %0d/%0d (driver/port)",
                     nz_taken, nz_port_transfers, x_taken, x_port_transfers, y_taken, y_port_transfers));
    end
    if (stim.y_beats.size() != 0) begin
      fail($sformatf("%0d drain beats never arrived", stim.y_beats.size()));
    end
    error_count += nz_port_violations + x_port_violations + y_port_violations;
    $display("BENCH RESULT %s: %0d nz beats, %0d x beats, %0d drain beats, %0d ring frames, %0d errors",
             test_name, nz_taken, x_taken, y_taken, ring_frames_out, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  `include "spmv_runs.svh"

  // ==========================================================================
  // Start and watchdog
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    watch_clock_gates = $test$plusargs("clock_gates");
    random_source::seed(seed);
    $display("BENCH START %s seed %0d period %0.3f ns queue depth %0d", test_name, seed, clk_period_ns, QUEUE_DEPTH);

    reset_both_domains();

    case (test_name)
      "workload":    run_workload();
      "latency":     run_latency();
      "hazards":     run_hazards();
      "backpressure": run_backpressure();
      "windows":     run_windows();
      "special":     run_special();
      "core_reset":  run_core_reset();
      "ring_reset":  run_ring_reset();
      "ring":        run_ring();
      "drain":       run_drain();
      default:       fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  initial begin
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: run still going at %0.0f ns", RUN_LIMIT_NS));
    finish_run();
  end

endmodule
