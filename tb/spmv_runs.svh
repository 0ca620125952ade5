// ============================================================================
// spmv_runs.svh : the testbench runs, included in spmv_tb
// ============================================================================

// ============================================================================
// Shared steps
// ============================================================================

task automatic run_case(input string name, input bit set_count);
  int row_blocks;
  nz_enable = 1'b0;
  row_blocks = queue_case(name);
  if (set_count && row_blocks > 0) begin
    set_col_blocks(int'(case_size[3]));
  end
  nz_enable = 1'b1;
  wait_traffic_done();
endtask

task automatic wait_x_loaded();
  while (stim.x_beats.size() != 0 || x_valid) begin
    @(posedge clk);
    if (cycle - last_progress_cycle > PROGRESS_LIMIT) begin
      fail("watchdog: x beats not taken");
      finish_run();
    end
  end
  wait_cycles(8);
endtask

task automatic wait_nz_ready();
  int waited;
  waited = 0;
  while (nz_ready !== 1'b1 && waited < PROGRESS_LIMIT) begin
    @(posedge clk);
    waited++;
  end
  if (nz_ready !== 1'b1) begin
    fail("nz_ready never rises");
    finish_run();
  end
endtask

// One beat on its own, with its window already loaded. Returns the latency figure.
task automatic single_beat_latency(output int latency);
  wait_x_loaded();
  wait_nz_ready();
  @(negedge clk);
  y_first_valid_cycle = -1;
  nz_enable = 1'b1;
  wait_traffic_done();
  nz_enable = 1'b0;
  latency = int'(y_first_valid_cycle - 1 - nz_last_cycle) - DRAIN_OFFSET;
endtask

// Edges from a row block's first beat taken to its first y_valid, with the
// window loaded and beats offered at every edge
task automatic row_block_edges(output int edges);
  int     taken_before;
  longint first_cycle;
  wait_x_loaded();
  wait_nz_ready();
  @(negedge clk);
  y_first_valid_cycle = -1;
  taken_before = nz_taken;
  nz_enable = 1'b1;
  while (nz_taken == taken_before) begin
    @(negedge clk);
    if (cycle - last_progress_cycle > PROGRESS_LIMIT) begin
      fail("watchdog: the row block's first beat was not taken");
      finish_run();
    end
  end
  first_cycle = nz_last_cycle;
  wait_traffic_done();
  nz_enable = 1'b0;
  edges = int'(y_first_valid_cycle - 1 - first_cycle);
endtask

// Runs a queued row block and checks its first y_valid against the edge that
// the issue rules give for the beats as they were taken.
task automatic timed_row_block(input string pattern);
  int     edges;
  longint last_write;
  timed_edges.delete();
  timed_beats.delete();
  timing_record = 1'b1;
  row_block_edges(edges);
  timing_record = 1'b0;
  last_write = last_write_edge(timed_edges, timed_beats, QUEUE_DEPTH);
  if (last_write < 0) begin
    fail($sformatf("%s: the beats as taken would hold the lanes, so no issue timing is due", pattern));
  end else if (edges != int'(last_write - timed_edges[0]) + DRAIN_OFFSET) begin
    fail($sformatf("%s: first y_valid %0d edges after the first beat, expected %0d from the issue rules",
                   pattern, edges, int'(last_write - timed_edges[0]) + DRAIN_OFFSET));
  end
endtask

// ============================================================================
// test=workload
// ============================================================================

task automatic run_workload();
  real products_per_cycle;
  run_case("workload", 1'b1);
  if (nz_first_cycle < 0) begin
    fail("no beat was taken");
    return;
  end
  products_per_cycle = real'(products_taken) / real'(nz_last_cycle - nz_first_cycle + 1);
  $display("FIGURE products_per_cycle %0.3f", products_per_cycle);
  $display("FIGURE queue_depth %0d", QUEUE_DEPTH);
  expect_status(int'(case_size[3]), STATE_ACCUMULATING, drained_since_reset, "after the workload");
endtask

// ============================================================================
// test=latency
// ============================================================================

task automatic run_latency();
  int latency;
  int worst;
  logic [31:0] count;

  ring_read(ADDRESS_COL_BLOCKS, count);
  if (count != 1) begin
    fail($sformatf("COL_BLOCKS reads %0d after reset, expected 1", count));
  end

  // Model case: lane 0
  nz_enable = 1'b0;
  void'(queue_case("latency"));
  single_beat_latency(worst);
  $display("BENCH NOTE latency of the model case: %0d", worst);

  // Own beats: the product in lanes 1 to 3, one bank each
  for (int lane = 1; lane < LANES; lane++) begin
    stim.single_beat_row_block(lane);
    single_beat_latency(latency);
    $display("BENCH NOTE latency with the product in lane %0d: %0d", lane, latency);
    if (latency != worst) begin
      fail($sformatf("latency %0d in lane %0d differs from %0d in lane 0", latency, lane, worst));
    end
    if (latency > worst) begin
      worst = latency;
    end
  end

  $display("FIGURE latency_cycles %0d", worst);

  // Products for other rows pass a row's waiting products. The row's fourth
  // product issues at edge 19 and is written at 24, so y_valid is due after
  // edge 27 whatever the two passing products do, as long as they pass.
  if (QUEUE_DEPTH >= LANES) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      stim.passing_row_block(bank);
      row_block_edges(latency);
      if (latency != 24 + DRAIN_OFFSET) begin
        fail($sformatf("bank %0d: first y_valid %0d edges after a beat of four products for one row, expected %0d",
                       bank, latency, 24 + DRAIN_OFFSET));
      end
    end

    // The other row of a word passes a waiting product of the first row
    for (int bank = 0; bank < BANKS; bank++) begin
      stim.sibling_row_block(bank);
      timed_row_block($sformatf("bank %0d, other half of a word passing", bank));
    end
  end else begin
    $display("BENCH NOTE no passing check at a queue depth of %0d, below one beat of products", QUEUE_DEPTH);
  end

  // Bursts on hot words in every bank
  for (int block = 0; block < 12; block++) begin
    stim.hot_timed_row_block(random_range(4, 16), 45, QUEUE_DEPTH);
    timed_row_block($sformatf("hot word burst %0d", block));
  end
endtask

// ============================================================================
// test=hazards
// ============================================================================

task automatic run_hazards();
  // Counterexamples of the bank ordering model, replayed as they were found
  run_case("ordering", 1'b0);
  expect_status(1, STATE_ACCUMULATING, 1, "after the ordering case");

  run_case("hazards", 1'b0);
  for (int bank = 0; bank < BANKS; bank++) begin
    stim.bank_flood_row_block(bank, 1);
    stim.distance_pairs_row_block(bank);
  end

  // Few hot rows, so every issue distance comes up
  stim.random_row_block(1, 600, 0, 15, 0);
  stim.random_row_block(1, 400, 0, 1023, 25);
  stim.hot_word_row_block(300);
  wait_traffic_done();

  // The same under random stalls
  nz_stall_percent = 30;
  x_stall_percent  = 30;
  y_mode           = Y_RANDOM;
  run_case("ordering", 1'b0);
  stim.random_row_block(1, 500, 0, 31, 10);
  stim.bank_flood_row_block(2, 1);
  wait_traffic_done();
endtask

// ============================================================================
// test=backpressure
// ============================================================================

task automatic run_backpressure();
  int ends_before;
  nz_stall_percent    = 30;
  nz_withdraw_percent = 10;
  x_stall_percent     = 40;

  y_mode = Y_TOGGLE;
  run_case("random", 1'b1);

  y_mode = Y_SPELLS;
  for (int block = 0; block < 3; block++) begin
    stim.random_row_block(2, 300, 0, 1023, 15);
  end
  wait_traffic_done();

  y_mode          = Y_RANDOM;
  y_ready_percent = 25;
  run_case("random", 1'b0);

  // y_ready low for a long spell at the start of a drain
  y_mode = Y_LOW;
  ends_before = row_block_ends_taken;
  stim.random_row_block(2, 100, 0, 1023, 0);
  while (row_block_ends_taken == ends_before || stim.nz_beats.size() != 0) begin
    @(posedge clk);
  end
  wait_cycles(600);
  if (y_taken != y_index) begin
    fail("drain beat count differs from the scoreboard");
  end
  y_mode = Y_TOGGLE;
  wait_traffic_done();
  expect_status(2, STATE_ACCUMULATING, drained_since_reset, "after the stalls");
endtask

// ============================================================================
// test=windows
// ============================================================================

task automatic run_windows();
  run_case("windows", 1'b1);

  // Early loads: x always offered
  set_col_blocks(4);
  for (int block = 0; block < 3; block++) begin
    stim.window_row_block(4);
  end
  wait_traffic_done();

  // Late loads: beats wait for their windows
  x_enable = 1'b0;
  for (int block = 0; block < 2; block++) begin
    stim.window_row_block(4);
  end
  for (int step = 0; step < 8; step++) begin
    wait_cycles(300);
    x_enable = 1'b1;
    wait_cycles(random_range(10, 130));
    x_enable = 1'b0;
  end
  x_enable = 1'b1;
  wait_traffic_done();

  // Random x stalls and a one-column-block row block
  x_stall_percent = 60;
  nz_stall_percent = 10;
  set_col_blocks(1);
  for (int block = 0; block < 4; block++) begin
    stim.window_row_block(1);
  end
  wait_traffic_done();
endtask

// ============================================================================
// test=special
// ============================================================================

task automatic run_special();
  logic [31:0] values[$];
  logic [31:0] xs[$];
  int          rows[$];
  logic [31:0] sums[int];
  int          lost_bits[3] = '{16, 18, 23};

  run_case("special", 1'b1);
  expect_status(int'(case_size[3]), STATE_ACCUMULATING, drained_since_reset, "after the special values");

  // Boundary results, rounded before the flush
  values = '{32'h3F7F_FFFF, 32'h3F11_8E00, 32'h80C0_0000, 32'h0080_0000, 32'hBF7F_FFFF,
             32'h3FC0_0000, 32'h3FC0_0000, 32'hBFC0_0000, 32'h7F7F_FFFF, 32'h7F80_0000,
             32'h3F80_0000, 32'hBF80_0000};
  xs     = '{32'h0080_0000, 32'h00E1_2000, 32'h3F80_0000, 32'h3F80_0000, 32'h0080_0000,
             32'h3F80_0003, 32'h3F80_0001, 32'h3F80_0007, 32'h4000_0000, 32'h0000_0001,
             32'h3F80_0000, 32'h3F80_0000};
  rows   = '{5, 6, 7, 7, 7, 8, 9, 10, 11, 12, 13, 13};

  // Flushed below 2^-126 after rounding
  sums[5]  = 32'h0000_0000;

  // A tie that rounds up to 2^-126 is kept
  sums[6]  = 32'h0080_0000;

  // Flushed sum and flushed product keep their signs
  sums[7]  = 32'h8000_0000;

  // Multiply ties to even, down and up
  sums[8]  = 32'h3FC0_0004;
  sums[9]  = 32'h3FC0_0002;
  sums[10] = 32'hBFC0_000A;

  // Overflow, zero times infinity, cancellation
  sums[11] = 32'h7F80_0000;
  sums[12] = 32'h7FC0_0000;
  sums[13] = 32'h0000_0000;

  // Small sums at the biased exponents 1, 2, 4, 8, 16, 32 and 64, in every bank
  for (int bank = 0; bank < BANKS; bank++) begin
    values.push_back(32'h0100_0000);
    values.push_back(32'h8080_0000);
    rows.push_back(80 + bank);
    rows.push_back(80 + bank);
    sums[80 + bank] = 32'h0080_0000;
    for (int bit_index = 1; bit_index < 7; bit_index++) begin
      repeat (2) begin
        values.push_back({1'b0, 8'((1 << bit_index) - 1), 23'd0});
        rows.push_back(80 + 4 * bit_index + bank);
      end
      sums[80 + 4 * bit_index + bank] = {1'b0, 8'(1 << bit_index), 23'd0};
    end
  end
  // Cancellation that leaves 16 to 23 leading zeros, in every bank
  for (int bank = 0; bank < BANKS; bank++) begin
    foreach (lost_bits[step]) begin
      values.push_back(32'h3F80_0000 | (32'd1 << (23 - lost_bits[step])));
      values.push_back(32'hBF80_0000);
      rows.push_back(120 + 4 * step + bank);
      rows.push_back(120 + 4 * step + bank);
      sums[120 + 4 * step + bank] = {1'b0, 8'(127 - lost_bits[step]), 23'd0};
    end
  end

  while (xs.size() < values.size()) begin
    xs.push_back(32'h3F80_0000);
  end

  set_col_blocks(1);
  stim.listed_row_block(values, xs, rows, sums);
  wait_traffic_done();
  expect_status(1, STATE_ACCUMULATING, drained_since_reset, "after the boundary results");
endtask

// ============================================================================
// test=drain
// ============================================================================

task automatic run_drain();
  run_case("drain", 1'b1);

  stim.full_row_block();
  stim.full_row_block();
  wait_traffic_done();

  // Stale sums would show in a sparse block after a full one
  stim.full_row_block();
  stim.random_row_block(1, 12, 0, 1023, 0);
  wait_traffic_done();

  y_mode = Y_TOGGLE;
  stim.full_row_block();
  stim.random_row_block(1, 40, 0, 1023, 0);
  wait_traffic_done();

  y_mode = Y_SPELLS;
  stim.full_row_block();
  stim.full_row_block();
  wait_traffic_done();

  y_mode          = Y_RANDOM;
  y_ready_percent = 70;
  nz_stall_percent = 20;
  stim.full_row_block();
  stim.random_row_block(1, 100, 0, 1023, 10);
  wait_traffic_done();

  expect_status(1, STATE_ACCUMULATING, drained_since_reset, "after the drains");
endtask

// ============================================================================
// test=core_reset
// ============================================================================

localparam int STAGE_TRAFFIC = 0;
localparam int STAGE_CLEAR   = 1;
localparam int STAGE_AFTER   = 2;

// Ring cycles for a status transfer in flight at a reset to land, and for
// STATUS to follow the core
localparam int STATUS_SETTLE_CYCLES = 8;
localparam int STATUS_LAG_CYCLES    = 12;

bit          status_polling        = 1'b0;
bit          status_poll_busy      = 1'b0;
int          status_stage          = STAGE_TRAFFIC;
realtime     status_stage_time     = 0.0;
int          status_expected_count = 2;
int          status_drained_before = 0;
logic [31:0] status_held           = '0;
bit          status_held_valid     = 1'b0;
bit          status_count_one_seen = 1'b0;
bit          status_fetched_seen   = 1'b0;

// Bit 18 is the ring's own settings flag, which the fetch raises.
function automatic logic [31:0] core_status(logic [31:0] status);
  return status & ~32'h0004_0000;
endfunction

function automatic bit status_whole(logic [31:0] status);
  int drained;
  drained = int'(status[31:20]);
  return status[19] == 1'b0 && (status[17:16] == STATE_ACCUMULATING || status[17:16] == STATE_DRAINING)
         && status[15:0] == 16'(status_expected_count)
         && (drained == status_drained_before || drained == status_drained_before + 1);
endfunction

// Reads STATUS back to back while a core reset goes by. Until the clear has
// ended every value is a whole status from before the reset, and it stops
// changing once a transfer in flight at the reset has landed. After the clear
// the ring shows count 1, state 1 and no row blocks, until the next row
// block's first beat has entered the lanes and the fetched count is in use.
task automatic poll_status();
  logic [31:0] status;
  int          stage_issued;
  realtime     issued;
  realtime     lag;
  lag = STATUS_LAG_CYCLES * RING_PERIOD_NS;
  status_poll_busy = 1'b1;
  while (status_polling) begin
    stage_issued = status_stage;
    issued       = $realtime;
    ring_read(ADDRESS_STATUS, status);

    if (status_stage != STAGE_AFTER) begin
      if (!status_whole(status)) begin
        fail($sformatf("STATUS %h around a core reset is not a whole status from before it (count %0d, %0d row blocks)",
                       status, status_expected_count, status_drained_before));
      end
      if (stage_issued == STAGE_CLEAR && issued > status_stage_time + STATUS_SETTLE_CYCLES * RING_PERIOD_NS) begin
        if (!status_held_valid) begin
          status_held       = core_status(status);
          status_held_valid = 1'b1;
        end else if (core_status(status) != status_held) begin
          fail($sformatf("STATUS changed from %h to %h during the clear after a core reset", status_held, status));
        end
      end
    end else if (status_held_valid && core_status(status) == status_held && !status_count_one_seen
                 && !status_fetched_seen && issued < status_stage_time + lag) begin
      // Not yet reloaded
    end else if (core_status(status) == {12'd0, 2'b00, STATE_ACCUMULATING, 16'd1}) begin
      if (status_fetched_seen || (first_nz_edge >= 0 && issued > first_nz_time + lag)) begin
        fail($sformatf("STATUS %h shows count 1 after the fetched count was in use", status));
      end
      status_count_one_seen = 1'b1;
    end else if (status[19] == 1'b0 && status[15:0] == 16'(status_expected_count)
                 && (status[17:16] == STATE_ACCUMULATING || status[17:16] == STATE_DRAINING)
                 && status[31:20] <= 12'd1) begin
      if (first_nz_edge < 0) begin
        fail($sformatf("STATUS %h shows the fetched count before the next row block's first beat was taken", status));
      end
      status_fetched_seen = 1'b1;
    end else begin
      fail($sformatf("STATUS %h after the clear that follows a core reset", status));
    end
  end
  status_poll_busy = 1'b0;
endtask

task automatic stop_status_polling();
  status_polling = 1'b0;
  while (status_poll_busy) begin
    @(posedge ring_clk);
  end
endtask

// A core reset in traffic. With hold_next the next row block is held back
// after the clear, so that STATUS must show count 1 before its first beat and
// the fetched count after it. Otherwise that row block is offered from inside
// the reset, and its first beat must be taken in the first cycle after the
// clear.
task automatic core_reset_in_traffic(input real phase, input real low_ns, input bit during_stall,
                                     input bit during_drain, input bit hold_next);
  logic [31:0] status;
  int taken_before;
  int ends_before;
  int waited;

  status_drained_before = drained_since_reset;
  status_stage          = STAGE_TRAFFIC;
  status_held_valid     = 1'b0;
  status_count_one_seen = 1'b0;
  status_fetched_seen   = 1'b0;
  taken_before          = nz_taken;

  ends_before           = row_block_ends_taken;
  if (during_stall) begin
    stim.bank_flood_row_block(random_range(0, 3), 2);
  end else begin
    stim.random_row_block(2, 400, 0, 1023, 10);
  end

  // Reach the moment
  if (during_drain) begin
    y_mode = Y_LOW;
    while (row_block_ends_taken == ends_before || stim.nz_beats.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(80);
    y_mode = Y_TOGGLE;
    wait_cycles(30);
  end else if (during_stall) begin
    wait_nz_taken(taken_before + 4);
    waited = 0;
    while (nz_ready !== 1'b0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (nz_ready !== 1'b0) begin
      fail("the bank flood never stalled the entry, so the reset did not meet a stall");
    end
    wait_cycles(2);
  end else begin
    wait_nz_taken(taken_before + 30);
  end

  status_polling = 1'b1;
  fork
    poll_status();
  join_none
  repeat (6) @(posedge ring_clk);

  status_stage      = STAGE_CLEAR;
  status_stage_time = $realtime;
  apply_core_reset(phase, low_ns);
  while (!core_reset) begin
    @(posedge clk);
  end
  discard_traffic();
  row_block_ends_taken = 0;

  // Fresh row block, offered from inside the reset unless held
  y_mode    = Y_ALWAYS;
  nz_enable = !hold_next;
  stim.random_row_block(2, 700, 0, 1023, 10);
  wait_core_released();
  wait_nz_ready();
  status_stage      = STAGE_AFTER;
  status_stage_time = $realtime;

  if (hold_next) begin
    stop_status_polling();
    repeat (30) @(posedge ring_clk);
    ring_read(ADDRESS_STATUS, status);
    if (status !== {12'd0, 2'b00, STATE_ACCUMULATING, 16'd1}) begin
      fail($sformatf("STATUS %h after the clear, expected count 1, state 1 and no row blocks", status));
    end
    nz_enable = 1'b1;
    waited = 0;
    while (first_nz_edge < 0 && waited < PROGRESS_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (STATUS_LAG_CYCLES) @(posedge ring_clk);
    ring_read(ADDRESS_STATUS, status);
    if (status !== {12'd0, 2'b00, STATE_ACCUMULATING, 16'(status_expected_count)}) begin
      fail($sformatf("STATUS %h once the first beat is in the lanes, expected the fetched count %0d",
                     status, status_expected_count));
    end
  end else begin
    wait_cycles(4);
    $display("BENCH NOTE nz_ready rose at R + %0d after the core reset release", clear_cycles_seen);
    if (first_x_edge != X_READY_EDGE + 1 || first_nz_edge != NZ_READY_EDGE + 1) begin
      fail($sformatf("first x beat taken at R + %0d and first beat at R + %0d, expected R + %0d and R + %0d",
                     first_x_edge, first_nz_edge, X_READY_EDGE + 1, NZ_READY_EDGE + 1));
    end
    repeat (STATUS_LAG_CYCLES + 8) @(posedge ring_clk);
    stop_status_polling();
    if (!status_fetched_seen) begin
      fail("STATUS never showed the fetched count after the core reset");
    end
  end
  wait_traffic_done();
  expect_status(2, STATE_ACCUMULATING, 1, "after a core reset and one row block");
endtask

// The engine at rest with every handshake output high: the drain held with
// its last beats in the output buffer, the entry open and both windows free.
// The outputs must stay high until the second edge after rst_n falls and be
// low after it. With take_at_edge the fabric takes a drain beat at that edge.
task automatic core_reset_at_rest(input real phase, input bit take_at_edge);
  int waited;
  int taken_before;
  int pushed_target;

  y_mode = Y_HOLD_LAST;
  pushed_target = beats_pushed + 256;
  stim.random_row_block(2, 24, 0, 1023, 0);
  waited = 0;
  while (!(stim.nz_beats.size() == 0 && stim.x_beats.size() == 0 && nz_ready === 1'b1 && x_ready === 1'b1
           && y_valid === 1'b1 && beats_pushed == pushed_target) && waited < PROGRESS_LIMIT) begin
    @(posedge clk);
    waited++;
  end
  if (waited >= PROGRESS_LIMIT) begin
    fail($sformatf("the engine never came to rest with nz_ready, x_ready and y_valid high (%b%b%b, %0d of %0d drain beats pushed)", nz_ready, x_ready, y_valid, beats_pushed, pushed_target));
    finish_run();
  end
  wait_cycles(3);

  @(posedge clk);
  #(phase * clk_period_ns);
  rst_n = 1'b0;

  @(posedge clk);
  #(0.1 * clk_period_ns);
  if ({nz_ready, x_ready, y_valid} !== 3'b111) begin
    fail($sformatf("handshake outputs %b%b%b after the first edge that follows the fall of rst_n, expected high until the second",
                   nz_ready, x_ready, y_valid));
  end
  if (take_at_edge) begin
    y_mode  = Y_ALWAYS;
    y_ready = 1'b1;
  end
  taken_before = y_taken;

  @(posedge clk);
  #(0.1 * clk_period_ns);
  if ({nz_ready, x_ready, y_valid} !== 3'b000) begin
    fail($sformatf("handshake outputs %b%b%b after the second edge that follows the fall of rst_n, expected low",
                   nz_ready, x_ready, y_valid));
  end
  if (y_taken != taken_before + int'(take_at_edge)) begin
    fail($sformatf("%0d drain beats taken at the edge that asserts the core reset, expected %0d",
                   y_taken - taken_before, int'(take_at_edge)));
  end

  wait_cycles(3);
  rst_n = 1'b1;
  discard_traffic();
  row_block_ends_taken = 0;
  y_mode = Y_ALWAYS;
  wait_core_released();
  wait_nz_ready();
  stim.random_row_block(2, 60, 0, 1023, 0);
  wait_traffic_done();
endtask

// In a netlist with its scan chains every flip-flop shifts while scan_en is
// high, so the port checks pause and both domains are reset after each shift.
task automatic scan_shift(input int edges);
  @(negedge clk);
  checks_on      = 1'b0;
  ring_checks_on = 1'b0;
  @(posedge clk);
  scan_en <= 1'b1;
  repeat (edges) @(posedge clk);
  scan_en <= 1'b0;
  reset_both_domains();
endtask

// scan_en opens the banks' gates at rest and the lanes' gates in a stall.
task automatic scan_opens_gates();
  int taken_before;
  int waited;

  // At rest
  scan_shift(4);

  // In a stall
  taken_before = nz_taken;
  stim.bank_flood_row_block(random_range(0, 3), 2);
  wait_nz_taken(taken_before + 4);
  waited = 0;
  while (nz_ready !== 1'b0 && waited < 200) begin
    @(posedge clk);
    waited++;
  end
  if (nz_ready !== 1'b0) begin
    fail("the bank flood never stalled the entry, so scan_en did not meet a stall");
  end
  wait_cycles(2);
  discard_traffic();
  row_block_ends_taken = 0;
  @(posedge clk);
  scan_shift(4);

  foreach (gate_names[gate]) begin
    if (gate_scan_edges[gate] == 0) begin
      fail({gate_names[gate], " never opened on scan_en alone"});
    end
  end
endtask

task automatic run_core_reset();
  if (watch_clock_gates) begin
    scan_opens_gates();
  end
  set_col_blocks(2);
  stim.random_row_block(2, 80, 0, 1023, 0);
  wait_traffic_done();
  expect_status(2, STATE_ACCUMULATING, 1, "before the resets");

  // Assertion timing at rest
  core_reset_at_rest(0.2, 1'b0);
  core_reset_at_rest(0.5, 1'b1);
  core_reset_at_rest(0.9, 1'b1);

  // Resets in traffic, stalls and drains
  nz_stall_percent = 10;
  core_reset_in_traffic(0.15, 1.6 * clk_period_ns, 1'b0, 1'b0, 1'b0);
  core_reset_in_traffic(0.50, 4.0 * clk_period_ns, 1'b0, 1'b0, 1'b1);
  core_reset_in_traffic(0.85, 20.3 * clk_period_ns, 1'b0, 1'b0, 1'b0);
  nz_stall_percent = 0;
  core_reset_in_traffic(0.30, 0.3 * clk_period_ns, 1'b1, 1'b0, 1'b1);
  core_reset_in_traffic(0.50, 0.4 * clk_period_ns, 1'b1, 1'b0, 1'b0);
  core_reset_in_traffic(0.40, 5.0 * clk_period_ns, 1'b0, 1'b1, 1'b1);

  // Model case after a reset
  y_mode = Y_ALWAYS;
  run_case("random", 1'b0);
endtask

// ============================================================================
// test=ring_reset
// ============================================================================

bit ring_streaming = 1'b0;

// Reads of ID every ring cycle, so frames meet every edge of the reset.
task automatic stream_ring_reads();
  while (ring_streaming) begin
    ring_queue.push_back({1'b1, make_frame(KIND_READ, 6'(random_range(0, 1)), ADDRESS_ID, next_random())});
    @(posedge ring_clk);
  end
endtask

task automatic apply_ring_reset(input real phase, input real low_ns);
  @(posedge ring_clk);
  #(phase * RING_PERIOD_NS);
  ring_rst_n = 1'b0;
  #(low_ns);
  ring_rst_n = 1'b1;
endtask

task automatic ring_reset_in_traffic(input int count, input real phase, input real low_ns);
  logic [31:0] value;
  int taken_before;

  taken_before = nz_taken;
  for (int block = 0; block < 3; block++) begin
    stim.random_row_block(count, 200, 0, 1023, 10);
  end
  wait_nz_taken(taken_before + 60);

  ring_streaming = 1'b1;
  fork
    stream_ring_reads();
  join_none
  repeat (3) @(posedge ring_clk);
  apply_ring_reset(phase, low_ns);
  repeat (8) @(posedge ring_clk);
  ring_streaming = 1'b0;
  repeat (4) @(posedge ring_clk);

  ring_read(ADDRESS_COL_BLOCKS, value);
  if (value != 1) begin
    fail($sformatf("COL_BLOCKS reads %0d after a ring reset, expected 1", value));
  end
  wait_traffic_done();
  expect_status(count, STATE_ACCUMULATING, drained_since_reset, "after a ring reset in traffic");
endtask

task automatic run_ring_reset();
  nz_stall_percent = 20;

  // After one write
  set_col_blocks(3);
  ring_reset_in_traffic(3, 0.3, 2.0 * RING_PERIOD_NS);

  // After two writes
  ring_write(ADDRESS_COL_BLOCKS, 32'd4);
  set_col_blocks(2);
  ring_reset_in_traffic(2, 0.2, 0.5 * RING_PERIOD_NS);

  // The core still runs on 2 while the ring holds 1
  stim.random_row_block(2, 100, 0, 1023, 0);
  wait_traffic_done();

  // A write after the reset reaches the core
  set_col_blocks(3);
  stim.random_row_block(3, 100, 0, 1023, 0);
  wait_traffic_done();
  expect_status(3, STATE_ACCUMULATING, drained_since_reset, "after a write that follows a ring reset");

  // A ring reset while idle, then a core reset takes the ring's default
  ring_streaming = 1'b1;
  fork
    stream_ring_reads();
  join_none
  apply_ring_reset(0.5, 3.3 * RING_PERIOD_NS);
  repeat (6) @(posedge ring_clk);
  ring_streaming = 1'b0;
  apply_core_reset(0.5, 3.0 * clk_period_ns);
  wait_core_released();
  wait_nz_ready();
  stim.random_row_block(1, 100, 0, 1023, 0);
  wait_traffic_done();
  expect_status(1, STATE_ACCUMULATING, 1, "after a ring reset and a core reset");
endtask

// ============================================================================
// test=ring
// ============================================================================

task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string where);
  logic [31:0] value;
  ring_read(address, value);
  if (value !== expected) begin
    fail($sformatf("register %h %s: expected %h got %h", address, where, expected, value));
  end
endtask

task automatic random_ring_frames(input int count);
  logic [1:0] kind;
  logic [5:0] hop;
  logic [7:0] address;
  for (int i = 0; i < count; i++) begin
    kind    = 2'(random_range(0, 3));
    hop     = random_percent(50) ? 6'd0 : 6'(random_range(1, 63));
    address = random_percent(80) ? 8'(random_range(0, 3)) : 8'(next_random());
    ring_queue.push_back({1'(random_percent(80)), make_frame(kind, hop, address, next_random())});
  end
  while (ring_queue.size() != 0) begin
    @(posedge ring_clk);
  end
  repeat (4) @(posedge ring_clk);
endtask

task automatic run_ring();
  logic [47:0] response;
  logic [31:0] status;
  int taken_before;
  int drained_base;

  // Registers after reset
  expect_register(ADDRESS_ID, ID_VALUE, "after reset");
  expect_register(ADDRESS_COL_BLOCKS, 32'd1, "after reset");
  expect_status(1, STATE_ACCUMULATING, 0, "after reset");
  expect_register(8'h03, 32'd0, "unused");
  expect_register(8'hFF, 32'd0, "unused");
  expect_register(8'(random_range(4, 254)), 32'd0, "unused");

  // Writes
  ring_write(ADDRESS_ID, 32'h1234_5678);
  ring_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
  ring_write(8'h40, 32'hFFFF_FFFF);
  expect_register(ADDRESS_ID, ID_VALUE, "after a write to it");
  expect_register(8'h40, 32'd0, "after a write to it");
  ring_write(ADDRESS_COL_BLOCKS, 32'hABCD_0005);
  expect_register(ADDRESS_COL_BLOCKS, 32'd5, "after a write with upper bits");
  ring_write(ADDRESS_COL_BLOCKS, 32'h0001_0000);
  expect_register(ADDRESS_COL_BLOCKS, 32'd1, "after a write of 0");
  ring_write(ADDRESS_COL_BLOCKS, 32'd6);
  ring_write(ADDRESS_COL_BLOCKS, 32'd7);
  expect_register(ADDRESS_COL_BLOCKS, 32'd7, "after two writes");
  wait_settings_sent();

  // Hop counts: frames for other nodes change nothing here
  for (int hop = 1; hop < 64; hop += 7) begin
    ring_access(make_frame(KIND_WRITE, 6'(hop), ADDRESS_COL_BLOCKS, 32'd9), response);
    ring_access(make_frame(KIND_READ, 6'(hop), ADDRESS_ID, 32'hDEAD_BEEF), response);
    ring_access(make_frame(KIND_RESPONSE, 6'(hop), ADDRESS_COL_BLOCKS, next_random()), response);
    ring_access(make_frame(KIND_EMPTY, 6'(hop), 8'(next_random()), next_random()), response);
  end
  expect_register(ADDRESS_COL_BLOCKS, 32'd7, "after frames for other nodes");

  // Random frames, back to back and with gaps
  random_ring_frames(500);
  set_col_blocks(2);
  expect_register(ADDRESS_COL_BLOCKS, 32'd2, "after random frames");

  // A write in mid-row-block applies from the next row block
  nz_stall_percent = 50;
  taken_before = nz_taken;
  stim.random_row_block(2, 600, 0, 1023, 0);
  stim.random_row_block(3, 100, 0, 1023, 0);
  wait_nz_taken(taken_before + 20);
  set_col_blocks(3);
  if (row_block_ends_taken != 0) begin
    fail("the first row block ended before the count write arrived, so the write was not in mid-row-block");
  end
  repeat (12) @(posedge ring_clk);
  ring_read(ADDRESS_STATUS, status);
  if (status[15:0] != 2 || status[17:16] != STATE_ACCUMULATING) begin
    fail($sformatf("STATUS %h in mid-row-block after a write of 3, expected count 2 in use", status));
  end
  wait_traffic_done();
  nz_stall_percent = 0;
  expect_status(3, STATE_ACCUMULATING, drained_since_reset, "after the row block with 3");

  // A count that arrives while the next row block's first beat waits through
  // a drain applies to that row block. Row blocks of the case use 2, 1, 3.
  set_col_blocks(2);
  row_block_ends_taken = 0;
  drained_base = drained_since_reset;
  y_mode = Y_LOW;
  nz_enable = 1'b0;
  void'(queue_case("ring"));
  nz_enable = 1'b1;
  for (int block = 1; block < int'(case_size[4]); block++) begin
    while (row_block_ends_taken < block) begin
      @(posedge clk);
      if (cycle - last_progress_cycle > PROGRESS_LIMIT) begin
        fail("watchdog: ring case row block never ended");
        finish_run();
      end
    end
    wait_cycles(60);
    set_col_blocks(case_column_blocks(block));
    if (nz_taken - nz_taken_at_row_end != 1 || row_ends_since_reset <= stops_released) begin
      fail("the count arrived without the next row block's first beat held through the drain");
    end
    ring_read(ADDRESS_STATUS, status);
    if (status[17:16] != STATE_DRAINING || status[15:0] != 16'(case_column_blocks(block - 1))) begin
      fail($sformatf("STATUS %h during a held drain, expected draining with count %0d",
                     status, case_column_blocks(block - 1)));
    end
    y_mode = Y_ALWAYS;
    while (drained_since_reset < drained_base + block) begin
      @(posedge clk);
      if (cycle - last_progress_cycle > PROGRESS_LIMIT) begin
        fail("watchdog: held drain never finished");
        finish_run();
      end
    end
    y_mode = Y_LOW;

    // The held beat has entered the lanes with the new count
    repeat (STATUS_LAG_CYCLES) @(posedge ring_clk);
    ring_read(ADDRESS_STATUS, status);
    if (status[15:0] != 16'(case_column_blocks(block))) begin
      fail($sformatf("STATUS %h after a held drain, expected count %0d in use", status, case_column_blocks(block)));
    end
  end
  y_mode = Y_ALWAYS;
  wait_traffic_done();
endtask
