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
endtask

// ============================================================================
// test=hazards
// ============================================================================

task automatic run_hazards();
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
  drain_rate_check = 1'b0;
  y_mode           = Y_RANDOM;
  stim.random_row_block(1, 500, 0, 31, 10);
  stim.bank_flood_row_block(2, 1);
  wait_traffic_done();
endtask

// ============================================================================
// test=backpressure
// ============================================================================

task automatic run_backpressure();
  int ends_before;
  drain_rate_check    = 1'b0;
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
  run_case("special", 1'b1);
  expect_status(int'(case_size[3]), STATE_ACCUMULATING, drained_since_reset, "after the special values");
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

  drain_rate_check = 1'b0;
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

bit  status_polling  = 1'b0;
bit  core_clearing   = 1'b0;
bit  status_post_seen = 1'b0;
int  status_expected_count = 2;
int  status_drained_before = 0;

// Reads STATUS back to back while a core reset goes by. Every value must be
// whole: the count, a real state, and the old row-block count until the
// clear has ended. STATUS[18] may rise, because the core fetches its count.
task automatic poll_status();
  logic [31:0] status;
  int          drained;
  while (status_polling) begin
    ring_read(ADDRESS_STATUS, status);
    drained = int'(status[31:20]);
    if (status[19] != 1'b0 || !(status[17:16] == STATE_ACCUMULATING || status[17:16] == STATE_DRAINING)) begin
      fail($sformatf("STATUS %h around a core reset has bit 19 set or state %0d", status, status[17:16]));
    end
    if (status[15:0] != 16'(status_expected_count)) begin
      fail($sformatf("STATUS %h around a core reset shows count %0d, the count before it and the fetched count are %0d",
                     status, status[15:0], status_expected_count));
    end
    if (!(drained == status_drained_before || drained == status_drained_before + 1 || (drained == 0 && !core_clearing))) begin
      fail($sformatf("STATUS %h shows %0d row blocks before the clear ended, %0d were drained before the reset",
                     status, drained, status_drained_before));
    end
    if (status[31:20] == 0 && status[17:0] == {2'b01, 16'(status_expected_count)}) begin
      status_post_seen = 1'b1;
    end
  end
endtask

task automatic core_reset_in_traffic(input real phase, input real low_ns, input bit during_stall,
                                     input bit during_drain);
  int taken_before;
  int ends_before;
  int waited;

  status_drained_before = drained_since_reset;
  status_post_seen      = 1'b0;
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

  core_clearing = 1'b1;
  apply_core_reset(phase, low_ns);
  while (!core_reset) begin
    @(posedge clk);
  end
  discard_traffic();
  row_block_ends_taken = 0;

  // Fresh row block, offered from inside the reset
  y_mode = Y_ALWAYS;
  stim.random_row_block(2, 700, 0, 1023, 10);
  wait_core_released();
  wait_nz_ready();
  core_clearing = 1'b0;
  $display("BENCH NOTE nz_ready rose %0d cycles after the core reset release", clear_cycles_seen);
  repeat (20) @(posedge ring_clk);
  status_polling = 1'b0;
  repeat (4) @(posedge ring_clk);
  if (!status_post_seen) begin
    fail("STATUS never showed the fetched count, state 1 and no row blocks after the core reset");
  end
  wait_traffic_done();
  expect_status(2, STATE_ACCUMULATING, 1, "after a core reset and one row block");
endtask

task automatic run_core_reset();
  drain_rate_check = 1'b0;
  set_col_blocks(2);
  stim.random_row_block(2, 80, 0, 1023, 0);
  wait_traffic_done();
  expect_status(2, STATE_ACCUMULATING, 1, "before the resets");

  nz_stall_percent = 10;
  core_reset_in_traffic(0.15, 1.6 * clk_period_ns, 1'b0, 1'b0);
  core_reset_in_traffic(0.50, 4.0 * clk_period_ns, 1'b0, 1'b0);
  core_reset_in_traffic(0.85, 20.3 * clk_period_ns, 1'b0, 1'b0);
  nz_stall_percent = 0;
  core_reset_in_traffic(0.30, 0.3 * clk_period_ns, 1'b1, 1'b0);
  core_reset_in_traffic(0.50, 0.4 * clk_period_ns, 1'b1, 1'b0);
  core_reset_in_traffic(0.40, 5.0 * clk_period_ns, 1'b0, 1'b1);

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
  drain_rate_check = 1'b0;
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
  end
  y_mode = Y_ALWAYS;
  wait_traffic_done();
endtask
