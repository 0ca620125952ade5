diff --git a/tb/bench_pkg.sv b/tb/bench_pkg.sv
index 3805aae..29bfb31 100644
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -178,6 +178,11 @@ package bench_pkg;
                       random_range(0, WINDOW_COLUMNS - 1), end_of_block, 1'b0);
   endfunction
 
+  // Beats that break the entry rules: two end-of-block entries, a valid entry
+  // above the end-of-block entry, and an end-of-block entry with valid low
+  // above another
+  typedef enum int {BEAT_TWO_ENDS, BEAT_VALID_ABOVE, BEAT_PADDING_END} beat_fault_t;
+
   // ==========================================================================
   // Issue timing
   // ==========================================================================
@@ -353,7 +358,7 @@ package bench_pkg;
       end
     endfunction
 
-    function void put_product(int row, int column, bit end_of_block, bit last_of_row_block);
+    function logic [63:0] product_entry(int row, int column, bit end_of_block);
       exact_value_t value;
       longint       units;
       value = random_operand();
@@ -363,7 +368,11 @@ package bench_pkg;
       if (row_magnitude[row] >= EXACT_LIMIT) begin
         $fatal(1, "bench stimulus: row %0d leaves the exact range", row);
       end
-      entries.push_back(make_entry(operand_bits(value), row, column, end_of_block, 1'b1));
+      return make_entry(operand_bits(value), row, column, end_of_block, 1'b1);
+    endfunction
+
+    function void put_product(int row, int column, bit end_of_block, bit last_of_row_block);
+      entries.push_back(product_entry(row, column, end_of_block));
       if (end_of_block || entries.size() == LANES) begin
         close_beat(end_of_block && last_of_row_block);
       end
@@ -644,6 +653,95 @@ package bench_pkg;
       end
     endfunction
 
+    // A beat that breaks the entry rules, with its lowest end-of-block entry
+    // in end_lane and the faulty entry in upper_lane. Every valid entry is a
+    // product with the window of the column block that the beat ends, and
+    // the beat ends that one column block.
+    function logic [255:0] fault_beat(beat_fault_t fault, int end_lane, int upper_lane, bit end_valid);
+      logic [255:0] beat;
+      int           end_row;
+      int           row;
+      end_row = random_range(0, ROWS_PER_BLOCK - 1);
+      for (int lane = 0; lane < LANES; lane++) begin
+        row = random_percent(50) ? end_row : random_range(0, ROWS_PER_BLOCK - 1);
+        if (lane < end_lane) begin
+          beat[ENTRY_BITS * lane +: ENTRY_BITS] = random_percent(70)
+              ? product_entry(row, random_range(0, WINDOW_COLUMNS - 1), 1'b0) : make_padding(1'b0);
+        end else if (lane == end_lane) begin
+          beat[ENTRY_BITS * lane +: ENTRY_BITS] = end_valid
+              ? product_entry(end_row, random_range(0, WINDOW_COLUMNS - 1), 1'b1) : make_padding(1'b1);
+        end else if (lane == upper_lane && fault == BEAT_TWO_ENDS) begin
+          beat[ENTRY_BITS * lane +: ENTRY_BITS] = product_entry(row, random_range(0, WINDOW_COLUMNS - 1), 1'b1);
+        end else if (lane == upper_lane && fault == BEAT_VALID_ABOVE) begin
+          beat[ENTRY_BITS * lane +: ENTRY_BITS] = product_entry(row, random_range(0, WINDOW_COLUMNS - 1), 1'b0);
+        end else if (lane == upper_lane) begin
+          beat[ENTRY_BITS * lane +: ENTRY_BITS] = make_padding(1'b1);
+        end else begin
+          beat[ENTRY_BITS * lane +: ENTRY_BITS] = make_padding(1'b0);
+        end
+      end
+      return beat;
+    endfunction
+
+    function void put_fault_beat(beat_fault_t fault, int end_lane, int upper_lane, bit end_valid,
+                                 bit last_of_row_block);
+      if (entries.size() != 0) begin
+        close_beat(1'b0);
+      end
+      nz_beats.push_back(fault_beat(fault, end_lane, upper_lane, end_valid));
+      nz_tags.push_back({1'b0, last_of_row_block});
+    endfunction
+
+    // Two column blocks with a faulty beat. At position 0 it ends the first
+    // block, at 1 the row block, and at 2 it is the row block's first beat
+    // and the first block's only beat.
+    function void fault_row_block(beat_fault_t fault, int end_lane, int upper_lane, bit end_valid,
+                                  int position);
+      begin_row_block();
+      if (position == 1) begin
+        random_column_block(150, 0, ROWS_PER_BLOCK - 1, 15, 1'b0);
+      end
+      begin_column_block();
+      if (position != 2) begin
+        for (int i = 0; i < 30; i++) begin
+          put_product(random_range(0, ROWS_PER_BLOCK - 1), random_range(0, WINDOW_COLUMNS - 1), 1'b0, 1'b0);
+        end
+      end
+      put_fault_beat(fault, end_lane, upper_lane, end_valid, position == 1);
+      if (position != 1) begin
+        random_column_block(150, 0, ROWS_PER_BLOCK - 1, 15, 1'b1);
+      end
+      end_row_block();
+    endfunction
+
+    // A faulty beat on its own, for a beat that is offered and withdrawn
+    function void lone_fault_beat(beat_fault_t fault, int end_lane, int upper_lane);
+      longint units[ROWS_PER_BLOCK];
+      longint magnitude[ROWS_PER_BLOCK];
+      units     = row_units;
+      magnitude = row_magnitude;
+      nz_beats.push_back(fault_beat(fault, end_lane, upper_lane, 1'b1));
+      nz_tags.push_back(2'b00);
+      row_units     = units;
+      row_magnitude = magnitude;
+    endfunction
+
+    // Good beats with the end-of-block entry in every lane: a product with
+    // padding above it, then an empty column block, lane by lane
+    function void edge_row_block();
+      begin_row_block();
+      for (int lane = 0; lane < LANES; lane++) begin
+        begin_column_block();
+        for (int i = 0; i < LANES + lane; i++) begin
+          put_product(random_range(0, ROWS_PER_BLOCK - 1), random_range(0, WINDOW_COLUMNS - 1), 1'b0, 1'b0);
+        end
+        put_product(random_range(0, ROWS_PER_BLOCK - 1), random_range(0, WINDOW_COLUMNS - 1), 1'b1, 1'b0);
+        begin_column_block();
+        put_empty_block(lane, lane == LANES - 1);
+      end
+      end_row_block();
+    endfunction
+
     // Empty, one-product and ordinary column blocks in random order
     function void window_row_block(int column_blocks);
       int  kind;
diff --git a/tb/spmv_runs.svh b/tb/spmv_runs.svh
index ef8eeab..ff29dc5 100644
--- a/tb/spmv_runs.svh
+++ b/tb/spmv_runs.svh
@@ -422,6 +422,7 @@ logic [31:0] status_held           = '0;
 bit          status_held_valid     = 1'b0;
 bit          status_count_one_seen = 1'b0;
 bit          status_fetched_seen   = 1'b0;
+bit          status_flag_before    = 1'b0;
 
 // Bit 18 is the ring's own settings flag, which the fetch raises.
 function automatic logic [31:0] core_status(logic [31:0] status);
@@ -431,7 +432,7 @@ endfunction
 function automatic bit status_whole(logic [31:0] status);
   int drained;
   drained = int'(status[31:20]);
-  return status[19] == 1'b0 && (status[17:16] == STATE_ACCUMULATING || status[17:16] == STATE_DRAINING)
+  return status[19] == status_flag_before && (status[17:16] == STATE_ACCUMULATING || status[17:16] == STATE_DRAINING)
          && status[15:0] == 16'(status_expected_count)
          && (drained == status_drained_before || drained == status_drained_before + 1);
 endfunction
@@ -508,6 +509,7 @@ task automatic core_reset_in_traffic(input real phase, input real low_ns, input
   int waited;
 
   status_drained_before = drained_since_reset;
+  status_flag_before    = beat_error_sent;
   status_stage          = STAGE_TRAFFIC;
   status_held_valid     = 1'b0;
   status_count_one_seen = 1'b0;
@@ -967,3 +969,320 @@ task automatic run_ring();
   y_mode = Y_ALWAYS;
   wait_traffic_done();
 endtask
+
+// ============================================================================
+// test=beat_two_ends, test=beat_valid_above, test=beat_padding_end
+// ============================================================================
+
+bit      status_watching       = 1'b0;
+bit      status_watch_busy     = 1'b0;
+int      flag_reads_in_traffic = 0;
+realtime flag_first_read_time  = 0.0;
+
+// Reads STATUS back to back. The ring monitor checks BEAT_ERROR in every
+// response, and the reads that show it set while traffic runs are counted.
+task automatic watch_status();
+  logic [31:0] status;
+  status_watch_busy = 1'b1;
+  while (status_watching) begin
+    ring_read(ADDRESS_STATUS, status);
+    if (status[19] === 1'b1 && !traffic_done()) begin
+      if (flag_reads_in_traffic == 0) begin
+        flag_first_read_time = $realtime;
+      end
+      flag_reads_in_traffic++;
+    end
+  end
+  status_watch_busy = 1'b0;
+endtask
+
+task automatic start_status_watch();
+  flag_reads_in_traffic = 0;
+  status_watching       = 1'b1;
+  fork
+    watch_status();
+  join_none
+endtask
+
+task automatic stop_status_watch();
+  status_watching = 1'b0;
+  while (status_watch_busy) begin
+    @(posedge ring_clk);
+  end
+endtask
+
+task automatic expect_beat_error(input bit expected, input string where);
+  logic [31:0] status;
+  repeat (STATUS_FOLLOW_CYCLES) @(posedge ring_clk);
+  ring_read(ADDRESS_STATUS, status);
+  if (status[19] !== expected) begin
+    fail($sformatf("BEAT_ERROR %b %s, expected %b (STATUS %h)", status[19], where, expected, status));
+  end
+endtask
+
+// A core reset at rest, the ring left running
+task automatic core_reset_alone(input real phase);
+  apply_core_reset(phase, 2.5 * clk_period_ns);
+  while (!core_reset) begin
+    @(posedge clk);
+  end
+  discard_traffic();
+  row_block_ends_taken = 0;
+  wait_core_released();
+  wait_nz_ready();
+endtask
+
+// A row block of good beats, then one with a faulty beat, then a core reset.
+// At position 2 the faulty beat is the first of its row block and is taken
+// while the drain before it is held, so the flag must be set before the beat
+// enters the lanes.
+task automatic beat_fault_case(input beat_fault_t fault, input int end_lane, input int upper_lane,
+                               input bit end_valid, input int position);
+  string where;
+  int    taken_target;
+  where = $sformatf("after a faulty beat with its end of block in lane %0d and lane %0d above, at position %0d",
+                    end_lane, upper_lane, position);
+
+  // Good beats alone
+  stim.random_row_block(2, 100, 0, 1023, 20);
+  wait_traffic_done();
+  expect_beat_error(1'b0, "after a row block of good beats");
+
+  // Faulty beat
+  if (position == 2) begin
+    y_mode = Y_LOW;
+    stim.random_row_block(2, 60, 0, 1023, 0);
+    taken_target = nz_taken + stim.nz_beats.size() + 1;
+    stim.fault_row_block(fault, end_lane, upper_lane, end_valid, position);
+    wait_nz_taken(taken_target);
+    expect_beat_error(1'b1, {where, ", with the beat held through a drain"});
+    if (row_ends_since_reset <= stops_released) begin
+      fail("the drain was not held while BEAT_ERROR was read");
+    end
+    y_mode = Y_ALWAYS;
+    wait_traffic_done();
+  end else begin
+    start_status_watch();
+    stim.fault_row_block(fault, end_lane, upper_lane, end_valid, position);
+    wait_traffic_done();
+    stop_status_watch();
+    if (flag_reads_in_traffic == 0) begin
+      fail({"BEAT_ERROR never read set while traffic ran, ", where});
+    end else begin
+      $display("BENCH NOTE BEAT_ERROR first read set %0.1f ns after the faulty beat was taken",
+               flag_first_read_time - beat_error_set_time);
+    end
+  end
+  expect_status(2, STATE_ACCUMULATING, drained_since_reset, where);
+  expect_beat_error(1'b1, where);
+
+  // Only the core reset clears it
+  core_reset_alone(0.2 + 0.1 * position);
+  expect_beat_error(1'b0, "after a core reset");
+  expect_status(1, STATE_ACCUMULATING, 0, "after a core reset that cleared BEAT_ERROR");
+endtask
+
+function automatic string fault_case(beat_fault_t fault);
+  case (fault)
+    BEAT_TWO_ENDS:    return "bad_beat_two_ends";
+    BEAT_VALID_ABOVE: return "bad_beat_valid_above";
+    default:          return "bad_beat_padding_end";
+  endcase
+endfunction
+
+// Each pair of lanes, with the lower end-of-block entry a product or padding
+task automatic run_beat_fault(input beat_fault_t fault);
+  int pair;
+
+  // Good beats with the end of block in every lane
+  set_col_blocks(2 * LANES);
+  stim.edge_row_block();
+  wait_traffic_done();
+  expect_beat_error(1'b0, "after good beats with the end of block in every lane");
+
+  // Model case
+  run_case(fault_case(fault), 1'b1);
+  expect_beat_error(1'b1, {"after the model case ", fault_case(fault)});
+  core_reset_alone(0.6);
+  set_col_blocks(2);
+
+  pair = 0;
+  for (int end_lane = 0; end_lane < LANES - 1; end_lane++) begin
+    for (int upper_lane = end_lane + 1; upper_lane < LANES; upper_lane++) begin
+      beat_fault_case(fault, end_lane, upper_lane, pair % 2 == 0, pair % 3);
+      pair++;
+    end
+  end
+endtask
+
+// ============================================================================
+// test=beat_error_resets
+// ============================================================================
+
+// A ring reset in traffic, with a STATUS read taken at the first ring edge
+// after the release. STATUS reads 0 there, or a status that already holds
+// the core's flag. With fault_in_reset a faulty beat is taken while the ring
+// is held in reset.
+task automatic ring_reset_first_read(input bit fault_in_reset, input string where);
+  logic [31:0] status;
+  int          taken_before;
+  int          bad_before;
+  int          waited;
+
+  taken_before = nz_taken;
+  stim.random_row_block(2, 300, 0, 1023, 10);
+  wait_nz_taken(taken_before + 20);
+
+  @(posedge ring_clk);
+  #(0.4 * RING_PERIOD_NS);
+  ring_rst_n = 1'b0;
+  repeat (4) @(posedge ring_clk);
+  if (fault_in_reset) begin
+    bad_before = bad_beats_taken;
+    stim.fault_row_block(BEAT_TWO_ENDS, 1, 3, 1'b1, 0);
+    waited = 0;
+    while (bad_beats_taken == bad_before && waited < PROGRESS_LIMIT) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (bad_beats_taken == bad_before) begin
+      fail("the faulty beat was not taken during the ring reset");
+    end
+    repeat (STATUS_FOLLOW_CYCLES) @(posedge ring_clk);
+  end
+  #(0.4 * RING_PERIOD_NS);
+  ring_rst_n = 1'b1;
+
+  // The frame is driven at the release edge and taken at the next
+  repeat (2) @(posedge ring_clk);
+  #(0.2 * RING_PERIOD_NS);
+  ring_read(ADDRESS_STATUS, status);
+  if (ring_status_taken_time - ring_release_time > RING_PERIOD_NS + 0.01
+      || ring_status_taken_time - ring_release_time < RING_PERIOD_NS - 0.01) begin
+    fail($sformatf("STATUS read taken %0.2f ns after the ring reset release, not at the next edge",
+                   ring_status_taken_time - ring_release_time));
+  end
+  if (status !== 32'd0 && !(status[19] === 1'b1 && status[15:0] == 16'd2
+                             && (status[17:16] == STATE_ACCUMULATING || status[17:16] == STATE_DRAINING))) begin
+    fail($sformatf("STATUS %h in the first ring cycle after a ring reset, expected 0 or a status with BEAT_ERROR set",
+                   status));
+  end
+
+  expect_beat_error(1'b1, where);
+  set_col_blocks(2);
+  wait_traffic_done();
+  expect_status(2, STATE_ACCUMULATING, drained_since_reset, where);
+endtask
+
+// A core reset at rest with a STATUS read taken at the first ring edge after
+// the release. STATUS still shows the status from before the reset, flag
+// included, because the core sends none until the bank clear has ended.
+task automatic core_reset_first_read();
+  logic [31:0] held;
+  logic [31:0] status;
+
+  repeat (STATUS_FOLLOW_CYCLES) @(posedge ring_clk);
+  ring_read(ADDRESS_STATUS, held);
+  if (held[19] !== 1'b1) begin
+    fail($sformatf("STATUS %h before the core reset, expected BEAT_ERROR set", held));
+  end
+
+  // The read is driven at the next ring edge and taken at the one after.
+  // rst_n rises so that the release edge R, the third core edge after the
+  // rise, lies midway between those two ring edges.
+  @(posedge ring_clk);
+  #(0.2 * RING_PERIOD_NS);
+  rst_n = 1'b0;
+  repeat (2) @(posedge ring_clk);
+  #0.1;
+  fork
+    begin
+      #(1.5 * RING_PERIOD_NS - 2.5 * clk_period_ns - 0.1);
+      rst_n = 1'b1;
+    end
+    ring_read(ADDRESS_STATUS, status);
+  join
+  if (!(ring_status_taken_time > core_release_time && ring_status_taken_time - core_release_time < RING_PERIOD_NS)) begin
+    fail($sformatf("STATUS read taken %0.2f ns after the core reset release, not at the next ring edge",
+                   ring_status_taken_time - core_release_time));
+  end
+  if (core_status(status) !== core_status(held)) begin
+    fail($sformatf("STATUS %h in the first ring cycle after a core reset, expected %h as before the reset",
+                   status, held));
+  end
+
+  discard_traffic();
+  row_block_ends_taken = 0;
+  wait_core_released();
+  wait_nz_ready();
+  expect_beat_error(1'b0, "after the clear that follows a core reset");
+  expect_status(1, STATE_ACCUMULATING, 0, "after the clear that follows a core reset");
+endtask
+
+task automatic run_beat_error_resets();
+  set_col_blocks(2);
+
+  // Set in traffic
+  stim.fault_row_block(BEAT_VALID_ABOVE, 0, 3, 1'b1, 0);
+  wait_traffic_done();
+  expect_beat_error(1'b1, "after a faulty beat");
+
+  // Kept through a ring reset alone
+  ring_reset_first_read(1'b0, "after a ring reset alone");
+
+  // Cleared by a core reset alone
+  core_reset_first_read();
+
+  // A faulty beat offered during the clear and withdrawn is never taken,
+  // and the good beat taken at R + 130 leaves the flag clear
+  apply_core_reset(0.5, 2.5 * clk_period_ns);
+  while (!core_reset) begin
+    @(posedge clk);
+  end
+  discard_traffic();
+  row_block_ends_taken = 0;
+  stim.lone_fault_beat(BEAT_TWO_ENDS, 0, 1);
+  wait_core_released();
+  wait_cycles(CLEAR_CYCLES / 2);
+  if (nz_valid !== 1'b1 || nz_ready !== 1'b0) begin
+    fail("the faulty beat was not offered during the clear");
+  end
+  nz_enable = 1'b0;
+  nz_abort  = 1'b1;
+  wait_cycles(2);
+  nz_enable = 1'b1;
+  stim.random_row_block(2, 100, 0, 1023, 0);
+  wait_nz_ready();
+  wait_cycles(4);
+  if (first_nz_edge != NZ_READY_EDGE + 1) begin
+    fail($sformatf("first beat after the clear taken at R + %0d, expected R + %0d", first_nz_edge, NZ_READY_EDGE + 1));
+  end
+  wait_traffic_done();
+  expect_beat_error(1'b0, "after a faulty beat withdrawn during the clear");
+
+  // A faulty beat taken at R + 130 sets it
+  apply_core_reset(0.7, 2.5 * clk_period_ns);
+  while (!core_reset) begin
+    @(posedge clk);
+  end
+  discard_traffic();
+  row_block_ends_taken = 0;
+  stim.fault_row_block(BEAT_PADDING_END, 0, 2, 1'b1, 2);
+  wait_core_released();
+  wait_nz_ready();
+  wait_cycles(4);
+  if (first_nz_edge != NZ_READY_EDGE + 1) begin
+    fail($sformatf("faulty first beat after the clear taken at R + %0d, expected R + %0d", first_nz_edge, NZ_READY_EDGE + 1));
+  end
+  expect_beat_error(1'b1, "after a faulty first beat at R + 130");
+  wait_traffic_done();
+
+  // Set while the ring is held in reset, and shown after the release
+  core_reset_alone(0.4);
+  expect_beat_error(1'b0, "after a core reset");
+  ring_reset_first_read(1'b1, "after a faulty beat taken during a ring reset");
+
+  // Held through a core reset in traffic until the clear has ended
+  core_reset_in_traffic(0.35, 2.5 * clk_period_ns, 1'b0, 1'b0, 1'b1);
+  expect_beat_error(1'b0, "after a core reset in traffic");
+endtask
diff --git a/tb/spmv_tb.sv b/tb/spmv_tb.sv
index a6b30fe..71aeb42 100644
--- a/tb/spmv_tb.sv
+++ b/tb/spmv_tb.sv
@@ -26,7 +26,13 @@ module spmv_tb;
   localparam int MAX_Y_BEATS        = 1024;
   localparam int MAX_PRINTED_ERRORS = 40;
 
+  // Ring cycles within which STATUS follows a change in the core, with room
+  // for a status transfer already in flight when the change comes
+  localparam int STATUS_FOLLOW_CYCLES = 20;
+
+  string test_list;
   string test_name;
+  string cases_folder;
   int    seed;
   bit    watch_clock_gates;
   real   clk_period_ns;
@@ -239,6 +245,76 @@ module spmv_tb;
     end
   end
 
+  // Last edges at which each reset was still asserted
+  realtime core_release_time = 0.0;
+  realtime ring_release_time = 0.0;
+
+  always @(posedge clk) begin
+    if (core_reset) begin
+      core_release_time = $realtime;
+    end
+  end
+
+  always @(posedge ring_clk) begin
+    if (ring_reset) begin
+      ring_release_time = $realtime;
+    end
+  end
+
+  // ==========================================================================
+  // Beat error flag expected in STATUS
+  // ==========================================================================
+
+  // The bench keeps the flag as the core must hold it, and the value that
+  // status transfers carry. The core sends no status from its reset until
+  // the bank clear has ended, so the carried value holds until then.
+  bit      beat_error           = 1'b0;
+  bit      beat_error_sent      = 1'b0;
+  realtime beat_error_set_time  = 0.0;
+  realtime beat_error_sent_time = 0.0;
+  int      bad_beats_taken      = 0;
+
+  bit      core_sending         = 1'b0;
+  realtime core_sending_time    = 0.0;
+  realtime core_stopped_time    = 0.0;
+
+  function automatic bit beat_is_bad(logic [255:0] beat);
+    bit ended;
+    ended = 1'b0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (ended && (beat[ENTRY_BITS * lane + ENTRY_VALID] || beat[ENTRY_BITS * lane + END_OF_BLOCK])) begin
+        return 1'b1;
+      end
+      ended |= beat[ENTRY_BITS * lane + END_OF_BLOCK];
+    end
+    return 1'b0;
+  endfunction
+
+  always @(posedge clk) begin
+    if (core_reset) begin
+      beat_error = 1'b0;
+    end else if (nz_valid === 1'b1 && nz_ready === 1'b1 && beat_is_bad(nz_data)) begin
+      if (!beat_error) begin
+        beat_error_set_time = $realtime;
+      end
+      beat_error = 1'b1;
+      bad_beats_taken++;
+    end
+    if (!core_reset && edges_since_release >= NZ_READY_EDGE) begin
+      if (!core_sending) begin
+        core_sending      = 1'b1;
+        core_sending_time = $realtime;
+      end
+      if (beat_error_sent != beat_error) begin
+        beat_error_sent      = beat_error;
+        beat_error_sent_time = $realtime;
+      end
+    end else if (core_sending) begin
+      core_sending      = 1'b0;
+      core_stopped_time = $realtime;
+    end
+  end
+
   // Outputs come from registers, so they change only at their clock's edge,
   // even when a reset pin falls between edges.
   realtime core_edge_time = 0.0;
@@ -576,7 +652,7 @@ module spmv_tb;
         end
       end
       if (taken) begin
-        end_beats_taken += beat_end_flags(nz_data);
+        end_beats_taken += int'(beat_end_flags(nz_data) != 0);
         if (nz_tag[0]) begin
           row_ends_since_reset++;
         end
@@ -616,6 +692,10 @@ module spmv_tb;
   bit          ring_expect_valid = 1'b0;
   logic [47:0] ring_expect_frame = '0;
   bit          ring_expect_status = 1'b0;
+  bit          ring_expect_flag       = 1'b0;
+  bit          ring_expect_flag_free  = 1'b0;
+  bit          ring_expect_flag_zero  = 1'b0;
+  realtime     ring_status_taken_time = 0.0;
   logic [15:0] ring_col_blocks = 16'd1;
   int          ring_frames_out = 0;
 
@@ -657,8 +737,13 @@ module spmv_tb;
             fail($sformatf("ring status response %h, expected %h with any data",
                            ring_out_frame, ring_expect_frame));
           end
-          if (ring_out_frame[19] !== 1'b0 || ring_out_frame[17:16] === 2'd3) begin
-            fail($sformatf("STATUS %h has bit 19 set or core state 3", ring_out_frame[31:0]));
+          if (ring_out_frame[17:16] === 2'd3) begin
+            fail($sformatf("STATUS %h has core state 3", ring_out_frame[31:0]));
+          end
+          if (!ring_expect_flag_free && ring_out_frame[19] !== ring_expect_flag
+              && !(ring_expect_flag_zero && ring_out_frame[19] === 1'b0)) begin
+            fail($sformatf("STATUS %h has BEAT_ERROR %b, expected %b",
+                           ring_out_frame[31:0], ring_out_frame[19], ring_expect_flag));
           end
         end else if (ring_out_frame !== ring_expect_frame) begin
           fail($sformatf("ring frame out %h, expected %h", ring_out_frame, ring_expect_frame));
@@ -690,6 +775,20 @@ module spmv_tb;
         ring_expect_frame[47:46] = KIND_RESPONSE;
         ring_expect_frame[31:0]  = ring_register(address);
         ring_expect_status       = (address == ADDRESS_STATUS);
+
+        // BEAT_ERROR may show either value while STATUS follows a change.
+        // It reads 0 after a ring reset until the next status transfer, and
+        // none comes while the core is in reset or clearing its banks.
+        if (ring_expect_status) begin
+          ring_status_taken_time = $realtime;
+          ring_expect_flag       = beat_error_sent;
+          ring_expect_flag_free  = ($realtime - beat_error_sent_time < STATUS_FOLLOW_CYCLES * RING_PERIOD_NS);
+          ring_expect_flag_zero  = ($realtime - ring_release_time < STATUS_FOLLOW_CYCLES * RING_PERIOD_NS)
+                                   || (ring_release_time >= core_stopped_time
+                                       && (!core_sending
+                                           || (core_sending_time >= ring_release_time
+                                               && $realtime - core_sending_time < STATUS_FOLLOW_CYCLES * RING_PERIOD_NS)));
+        end
       end
     end
   end
@@ -748,7 +847,7 @@ module spmv_tb;
   task automatic expect_status(input int count, input logic [1:0] state, input int drained, input string where);
     logic [31:0] status;
     logic [31:0] expected;
-    expected = {12'(drained), 1'b0, 1'b0, state, 16'(count)};
+    expected = {12'(drained), beat_error_sent, 1'b0, state, 16'(count)};
     repeat (12) @(posedge ring_clk);
     ring_read(ADDRESS_STATUS, status);
     if (status !== expected) begin
@@ -767,7 +866,7 @@ module spmv_tb;
 
   function automatic bit case_exists(string name);
     int handle;
-    handle = $fopen({"tests/cases/", name, "/size.hex"}, "r");
+    handle = $fopen({cases_folder, "/", name, "/size.hex"}, "r");
     if (handle == 0) begin
       return 1'b0;
     end
@@ -779,10 +878,10 @@ module spmv_tb;
   function automatic int queue_case(string name);
     int nz_count, x_count, y_count, row_blocks, row_block, column_blocks, ends;
     if (!case_exists(name)) begin
-      fail({"case folder tests/cases/", name, " is missing"});
+      fail({"case folder ", cases_folder, "/", name, " is missing"});
       return 0;
     end
-    $readmemh({"tests/cases/", name, "/size.hex"}, case_size);
+    $readmemh({cases_folder, "/", name, "/size.hex"}, case_size);
     nz_count   = int'(case_size[0]);
     x_count    = int'(case_size[1]);
     y_count    = int'(case_size[2]);
@@ -791,15 +890,15 @@ module spmv_tb;
       fail($sformatf("case %s has sizes %0d %0d %0d beyond the bench", name, nz_count, x_count, y_count));
       return 0;
     end
-    $readmemh({"tests/cases/", name, "/nz.hex"}, case_nz, 0, nz_count - 1);
-    $readmemh({"tests/cases/", name, "/x.hex"}, case_x, 0, x_count - 1);
-    $readmemh({"tests/cases/", name, "/y.hex"}, case_y, 0, y_count - 1);
+    $readmemh({cases_folder, "/", name, "/nz.hex"}, case_nz, 0, nz_count - 1);
+    $readmemh({cases_folder, "/", name, "/x.hex"}, case_x, 0, x_count - 1);
+    $readmemh({cases_folder, "/", name, "/y.hex"}, case_y, 0, y_count - 1);
 
     row_block     = 0;
     column_blocks = 0;
     for (int i = 0; i < nz_count; i++) begin
       ends = beat_end_flags(case_nz[i]);
-      column_blocks += ends;
+      column_blocks += int'(ends != 0);
       stim.nz_beats.push_back(case_nz[i]);
       if (ends != 0 && column_blocks == case_column_blocks(row_block)) begin
         stim.nz_tags.push_back(2'b01);
@@ -938,7 +1037,7 @@ module spmv_tb;
     end
     error_count += nz_port_violations + x_port_violations + y_port_violations;
     $display("BENCH RESULT %s: %0d nz beats, %0d x beats, %0d drain beats, %0d ring frames, %0d errors",
-             test_name, nz_taken, x_taken, y_taken, ring_frames_out, error_count);
+             test_list, nz_taken, x_taken, y_taken, ring_frames_out, error_count);
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -957,32 +1056,75 @@ module spmv_tb;
   // Start and watchdog
   // ==========================================================================
 
+  // Driver and sink settings as a run starts
+  task automatic restore_settings();
+    nz_stall_percent     = 0;
+    nz_withdraw_percent  = 0;
+    x_stall_percent      = 0;
+    y_mode               = Y_ALWAYS;
+    y_ready_percent      = 50;
+    nz_enable            = 1'b1;
+    x_enable             = 1'b1;
+    stim.special_percent = 6;
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload":          run_workload();
+      "latency":           run_latency();
+      "hazards":           run_hazards();
+      "backpressure":      run_backpressure();
+      "windows":           run_windows();
+      "special":           run_special();
+      "core_reset":        run_core_reset();
+      "ring_reset":        run_ring_reset();
+      "ring":              run_ring();
+      "drain":             run_drain();
+      "beat_two_ends":     run_beat_fault(BEAT_TWO_ENDS);
+      "beat_valid_above":  run_beat_fault(BEAT_VALID_ABOVE);
+      "beat_padding_end":  run_beat_fault(BEAT_PADDING_END);
+      "beat_error_resets": run_beat_error_resets();
+      default:             fail({"unknown test ", name});
+    endcase
+  endtask
+
+  // A list of tests, separated by commas, runs them in turn in one
+  // simulation, each from a reset of both domains.
   initial begin
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
+    string names[$];
+    int    start;
+
+    if (!$value$plusargs("test=%s", test_list)) begin
+      test_list = "workload";
     end
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
+    if (!$value$plusargs("cases=%s", cases_folder)) begin
+      cases_folder = "tests/cases";
+    end
     watch_clock_gates = $test$plusargs("clock_gates");
     random_source::seed(seed);
-    $display("BENCH START %s seed %0d period %0.3f ns queue depth %0d", test_name, seed, clk_period_ns, QUEUE_DEPTH);
-
-    reset_both_domains();
-
-    case (test_name)
-      "workload":    run_workload();
-      "latency":     run_latency();
-      "hazards":     run_hazards();
-      "backpressure": run_backpressure();
-      "windows":     run_windows();
-      "special":     run_special();
-      "core_reset":  run_core_reset();
-      "ring_reset":  run_ring_reset();
-      "ring":        run_ring();
-      "drain":       run_drain();
-      default:       fail({"unknown test ", test_name});
-    endcase
+    $display("BENCH START %s seed %0d period %0.3f ns queue depth %0d", test_list, seed, clk_period_ns, QUEUE_DEPTH);
+
+    start = 0;
+    for (int i = 0; i <= test_list.len(); i++) begin
+      if (i == test_list.len() || test_list[i] == ",") begin
+        names.push_back(test_list.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+
+    foreach (names[index]) begin
+      test_name = names[index];
+      if (index > 0) begin
+        discard_traffic();
+        row_block_ends_taken = 0;
+        restore_settings();
+      end
+      reset_both_domains();
+      run_test(test_name);
+    end
     finish_run();
   end
 
