diff --git a/tb/bench_pkg.sv b/tb/bench_pkg.sv
index 29bfb31..5e7c799 100644
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -18,7 +18,9 @@ package bench_pkg;
   localparam logic [7:0]  ADDRESS_ID         = 8'h00;
   localparam logic [7:0]  ADDRESS_COL_BLOCKS = 8'h01;
   localparam logic [7:0]  ADDRESS_STATUS     = 8'h02;
+  localparam logic [7:0]  ADDRESS_REVISION   = 8'h03;
   localparam logic [31:0] ID_VALUE           = 32'h53504D56;
+  localparam logic [31:0] REVISION_VALUE     = 32'h00000001;
 
   localparam logic [1:0] STATE_CLEARING     = 2'd0;
   localparam logic [1:0] STATE_ACCUMULATING = 2'd1;
@@ -293,6 +295,10 @@ package bench_pkg;
     exact_value_t window[WINDOW_COLUMNS];
     logic [63:0]  entries[$];
 
+    // Pads a column block's last beat above its end-of-block entry with
+    // end_of_block high and valid low, as the chip's fabric does
+    bit           fabric_padding = 1'b0;
+
     function void discard();
       nz_beats.delete();
       nz_tags.delete();
@@ -340,8 +346,13 @@ package bench_pkg;
 
     function void close_beat(bit last_of_row_block);
       logic [255:0] beat;
+      bit           ended;
+      ended = 1'b0;
+      foreach (entries[lane]) begin
+        ended |= entries[lane][END_OF_BLOCK];
+      end
       while (entries.size() < LANES) begin
-        entries.push_back(make_padding(1'b0));
+        entries.push_back(make_padding(fabric_padding && ended));
       end
       for (int lane = 0; lane < LANES; lane++) begin
         beat[ENTRY_BITS * lane +: ENTRY_BITS] = entries[lane];
@@ -726,6 +737,49 @@ package bench_pkg;
       row_magnitude = magnitude;
     endfunction
 
+    // A beat with its lowest end-of-block entry in end_lane, a product or
+    // padding, and above it the end-of-block and valid bits given for each
+    // upper lane. Lanes below end_lane hold products or padding.
+    function logic [255:0] mixed_beat(int end_lane, bit end_valid, logic [LANES-1:0] upper_ends,
+                                      logic [LANES-1:0] upper_valids);
+      logic [255:0] beat;
+      int           row;
+      int           column;
+      for (int lane = 0; lane < LANES; lane++) begin
+        row    = random_range(0, ROWS_PER_BLOCK - 1);
+        column = random_range(0, WINDOW_COLUMNS - 1);
+        if (lane < end_lane) begin
+          beat[ENTRY_BITS * lane +: ENTRY_BITS] = random_percent(70)
+              ? product_entry(row, column, 1'b0) : make_padding(1'b0);
+        end else if (lane == end_lane) begin
+          beat[ENTRY_BITS * lane +: ENTRY_BITS] = end_valid
+              ? product_entry(row, column, 1'b1) : make_padding(1'b1);
+        end else if (upper_valids[lane]) begin
+          beat[ENTRY_BITS * lane +: ENTRY_BITS] = product_entry(row, column, upper_ends[lane]);
+        end else begin
+          beat[ENTRY_BITS * lane +: ENTRY_BITS] = make_padding(upper_ends[lane]);
+        end
+      end
+      return beat;
+    endfunction
+
+    // Two column blocks, the first ended by a mixed beat after a few products
+    function void mixed_row_block(int end_lane, bit end_valid, logic [LANES-1:0] upper_ends,
+                                  logic [LANES-1:0] upper_valids);
+      begin_row_block();
+      begin_column_block();
+      for (int i = 0; i < 6; i++) begin
+        put_product(random_range(0, ROWS_PER_BLOCK - 1), random_range(0, WINDOW_COLUMNS - 1), 1'b0, 1'b0);
+      end
+      if (entries.size() != 0) begin
+        close_beat(1'b0);
+      end
+      nz_beats.push_back(mixed_beat(end_lane, end_valid, upper_ends, upper_valids));
+      nz_tags.push_back(2'b00);
+      random_column_block(12, 0, ROWS_PER_BLOCK - 1, 10, 1'b1);
+      end_row_block();
+    endfunction
+
     // Good beats with the end-of-block entry in every lane: a product with
     // padding above it, then an empty column block, lane by lane
     function void edge_row_block();
diff --git a/tb/spmv_runs.svh b/tb/spmv_runs.svh
index ff29dc5..b37aa74 100644
--- a/tb/spmv_runs.svh
+++ b/tb/spmv_runs.svh
@@ -870,15 +870,17 @@ task automatic run_ring();
   expect_register(ADDRESS_ID, ID_VALUE, "after reset");
   expect_register(ADDRESS_COL_BLOCKS, 32'd1, "after reset");
   expect_status(1, STATE_ACCUMULATING, 0, "after reset");
-  expect_register(8'h03, 32'd0, "unused");
+  expect_register(ADDRESS_REVISION, REVISION_VALUE, "after reset");
   expect_register(8'hFF, 32'd0, "unused");
   expect_register(8'(random_range(4, 254)), 32'd0, "unused");
 
   // Writes
   ring_write(ADDRESS_ID, 32'h1234_5678);
   ring_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
+  ring_write(ADDRESS_REVISION, 32'hFFFF_FFFE);
   ring_write(8'h40, 32'hFFFF_FFFF);
   expect_register(ADDRESS_ID, ID_VALUE, "after a write to it");
+  expect_register(ADDRESS_REVISION, REVISION_VALUE, "after a write to it");
   expect_register(8'h40, 32'd0, "after a write to it");
   ring_write(ADDRESS_COL_BLOCKS, 32'hABCD_0005);
   expect_register(ADDRESS_COL_BLOCKS, 32'd5, "after a write with upper bits");
@@ -1035,13 +1037,16 @@ endtask
 // A row block of good beats, then one with a faulty beat, then a core reset.
 // At position 2 the faulty beat is the first of its row block and is taken
 // while the drain before it is held, so the flag must be set before the beat
-// enters the lanes.
+// enters the lanes. An end-of-block entry with valid low above another
+// leaves the flag clear throughout.
 task automatic beat_fault_case(input beat_fault_t fault, input int end_lane, input int upper_lane,
                                input bit end_valid, input int position);
   string where;
   int    taken_target;
+  bit    flagged;
   where = $sformatf("after a faulty beat with its end of block in lane %0d and lane %0d above, at position %0d",
                     end_lane, upper_lane, position);
+  flagged = (fault != BEAT_PADDING_END);
 
   // Good beats alone
   stim.random_row_block(2, 100, 0, 1023, 20);
@@ -1055,7 +1060,7 @@ task automatic beat_fault_case(input beat_fault_t fault, input int end_lane, inp
     taken_target = nz_taken + stim.nz_beats.size() + 1;
     stim.fault_row_block(fault, end_lane, upper_lane, end_valid, position);
     wait_nz_taken(taken_target);
-    expect_beat_error(1'b1, {where, ", with the beat held through a drain"});
+    expect_beat_error(flagged, {where, ", with the beat held through a drain"});
     if (row_ends_since_reset <= stops_released) begin
       fail("the drain was not held while BEAT_ERROR was read");
     end
@@ -1066,15 +1071,17 @@ task automatic beat_fault_case(input beat_fault_t fault, input int end_lane, inp
     stim.fault_row_block(fault, end_lane, upper_lane, end_valid, position);
     wait_traffic_done();
     stop_status_watch();
-    if (flag_reads_in_traffic == 0) begin
+    if (!flagged && flag_reads_in_traffic != 0) begin
+      fail({"BEAT_ERROR read set while traffic ran, ", where});
+    end else if (flagged && flag_reads_in_traffic == 0) begin
       fail({"BEAT_ERROR never read set while traffic ran, ", where});
-    end else begin
+    end else if (flagged) begin
       $display("BENCH NOTE BEAT_ERROR first read set %0.1f ns after the faulty beat was taken",
                flag_first_read_time - beat_error_set_time);
     end
   end
   expect_status(2, STATE_ACCUMULATING, drained_since_reset, where);
-  expect_beat_error(1'b1, where);
+  expect_beat_error(flagged, where);
 
   // Only the core reset clears it
   core_reset_alone(0.2 + 0.1 * position);
@@ -1102,7 +1109,7 @@ task automatic run_beat_fault(input beat_fault_t fault);
 
   // Model case
   run_case(fault_case(fault), 1'b1);
-  expect_beat_error(1'b1, {"after the model case ", fault_case(fault)});
+  expect_beat_error(fault != BEAT_PADDING_END, {"after the model case ", fault_case(fault)});
   core_reset_alone(0.6);
   set_col_blocks(2);
 
@@ -1138,14 +1145,14 @@ task automatic ring_reset_first_read(input bit fault_in_reset, input string wher
   ring_rst_n = 1'b0;
   repeat (4) @(posedge ring_clk);
   if (fault_in_reset) begin
-    bad_before = bad_beats_taken;
+    bad_before = flagged_beats_taken;
     stim.fault_row_block(BEAT_TWO_ENDS, 1, 3, 1'b1, 0);
     waited = 0;
-    while (bad_beats_taken == bad_before && waited < PROGRESS_LIMIT) begin
+    while (flagged_beats_taken == bad_before && waited < PROGRESS_LIMIT) begin
       @(posedge clk);
       waited++;
     end
-    if (bad_beats_taken == bad_before) begin
+    if (flagged_beats_taken == bad_before) begin
       fail("the faulty beat was not taken during the ring reset");
     end
     repeat (STATUS_FOLLOW_CYCLES) @(posedge ring_clk);
@@ -1267,7 +1274,7 @@ task automatic run_beat_error_resets();
   end
   discard_traffic();
   row_block_ends_taken = 0;
-  stim.fault_row_block(BEAT_PADDING_END, 0, 2, 1'b1, 2);
+  stim.fault_row_block(BEAT_VALID_ABOVE, 0, 2, 1'b1, 2);
   wait_core_released();
   wait_nz_ready();
   wait_cycles(4);
@@ -1286,3 +1293,279 @@ task automatic run_beat_error_resets();
   core_reset_in_traffic(0.35, 2.5 * clk_period_ns, 1'b0, 1'b0, 1'b1);
   expect_beat_error(1'b0, "after a core reset in traffic");
 endtask
+
+// ============================================================================
+// test=beat_flags
+// ============================================================================
+
+// Every mix of entries above the lowest end-of-block entry, with that entry
+// in each lane and a product or padding. An upper entry is padding, an
+// end-of-block entry with valid low, a product, or a product with
+// end_of_block high. The mixes that leave the flag clear run as one stream,
+// and each mix that sets it runs between core resets.
+task automatic run_beat_flags();
+  logic [LANES-1:0] upper_ends;
+  logic [LANES-1:0] upper_valids;
+  int               upper_lanes;
+  int               clear_mixes;
+  int               padded_expected;
+  int               padded_before;
+  int               reset_count;
+  string            where;
+
+  set_col_blocks(2);
+
+  // Mixes that leave the flag clear
+  clear_mixes     = 0;
+  padded_expected = 0;
+  padded_before   = padded_ends_taken;
+  for (int end_lane = 0; end_lane < LANES - 1; end_lane++) begin
+    upper_lanes = LANES - 1 - end_lane;
+    for (int mix = 0; mix < (1 << upper_lanes); mix++) begin
+      upper_ends = LANES'(mix << (end_lane + 1));
+      for (int end_valid = 0; end_valid < 2; end_valid++) begin
+        stim.mixed_row_block(end_lane, end_valid[0], upper_ends, '0);
+        clear_mixes++;
+        padded_expected += int'(upper_ends != 0);
+      end
+    end
+  end
+  start_status_watch();
+  wait_traffic_done();
+  stop_status_watch();
+  if (flag_reads_in_traffic != 0) begin
+    fail($sformatf("BEAT_ERROR read set %0d times in a stream of %0d beats with no valid entry above an end of block",
+                   flag_reads_in_traffic, clear_mixes));
+  end
+  if (padded_ends_taken - padded_before != padded_expected) begin
+    fail($sformatf("%0d beats with end-of-block padding above the end taken, %0d sent",
+                   padded_ends_taken - padded_before, padded_expected));
+  end
+  expect_status(2, STATE_ACCUMULATING, drained_since_reset, "after every mix that leaves the flag clear");
+
+  // Mixes that set it, each with its own reset
+  reset_count = 0;
+  for (int end_lane = 0; end_lane < LANES - 1; end_lane++) begin
+    upper_lanes = LANES - 1 - end_lane;
+    for (int mix = 0; mix < (1 << (2 * upper_lanes)); mix++) begin
+      for (int k = 0; k < upper_lanes; k++) begin
+        upper_ends[end_lane + 1 + k]   = mix[2 * k];
+        upper_valids[end_lane + 1 + k] = mix[2 * k + 1];
+      end
+      for (int lane = 0; lane <= end_lane; lane++) begin
+        upper_ends[lane]   = 1'b0;
+        upper_valids[lane] = 1'b0;
+      end
+      if (upper_valids == 0) begin
+        continue;
+      end
+      for (int end_valid = 0; end_valid < 2; end_valid++) begin
+        where = $sformatf("after a beat with its end of block in lane %0d (valid %0d) and above it end %b, valid %b",
+                          end_lane, end_valid, upper_ends, upper_valids);
+        stim.mixed_row_block(end_lane, end_valid[0], upper_ends, upper_valids);
+        wait_traffic_done();
+        expect_beat_error(1'b1, where);
+        core_reset_alone(0.1 + 0.1 * (reset_count % 9));
+        reset_count++;
+        expect_beat_error(1'b0, "after a core reset");
+      end
+    end
+  end
+  $display("BENCH NOTE %0d mixes left the flag clear and %0d set it", clear_mixes, reset_count);
+endtask
+
+// ============================================================================
+// test=fabric_padding
+// ============================================================================
+
+// The chip's fabric pads every column block's last beat above its
+// end-of-block entry with end_of_block high and valid low. A stream like the
+// workload, sent that way, must leave the flag clear in every STATUS read.
+task automatic run_fabric_padding();
+  int padded_expected;
+  int padded_before;
+
+  set_col_blocks(8);
+  stim.fabric_padding = 1'b1;
+  for (int block = 0; block < 2; block++) begin
+    stim.begin_row_block();
+    for (int column_block = 0; column_block < 8; column_block++) begin
+      if (column_block == 3 + block) begin
+        stim.begin_column_block();
+        stim.put_empty_block(random_range(0, LANES - 2), 1'b0);
+      end else begin
+        stim.random_column_block(random_range(1900, 2047), 0, ROWS_PER_BLOCK - 1, 2, column_block == 7);
+      end
+    end
+    stim.end_row_block();
+  end
+  stim.fabric_padding = 1'b0;
+
+  padded_expected = 0;
+  foreach (stim.nz_beats[index]) begin
+    padded_expected += int'(beat_end_flags(stim.nz_beats[index]) > 1);
+  end
+  if (padded_expected < 8) begin
+    fail($sformatf("only %0d of 16 column blocks end in a padded beat", padded_expected));
+  end
+
+  padded_before = padded_ends_taken;
+  start_status_watch();
+  wait_traffic_done();
+  stop_status_watch();
+  if (flag_reads_in_traffic != 0) begin
+    fail($sformatf("BEAT_ERROR read set %0d times in a padded stream", flag_reads_in_traffic));
+  end
+  if (padded_ends_taken - padded_before != padded_expected) begin
+    fail($sformatf("%0d padded beats taken, %0d sent", padded_ends_taken - padded_before, padded_expected));
+  end
+  expect_status(8, STATE_ACCUMULATING, drained_since_reset, "after a padded stream");
+  expect_beat_error(1'b0, "after a padded stream");
+endtask
+
+// ============================================================================
+// test=revision
+// ============================================================================
+
+bit revision_streaming = 1'b0;
+
+// A read or write of REVISION in every ring cycle, for this node or the
+// next. The ring monitor checks every frame that leaves.
+task automatic stream_revision_frames();
+  while (revision_streaming) begin
+    ring_queue.push_back({1'b1, make_frame(random_percent(50) ? KIND_READ : KIND_WRITE, 6'(random_range(0, 1)),
+                                           ADDRESS_REVISION, next_random())});
+    @(posedge ring_clk);
+  end
+endtask
+
+function automatic void check_revision_response(input logic [47:0] frame, input logic [47:0] response,
+                                                input string where);
+  logic [47:0] expected;
+  expected = make_frame(KIND_RESPONSE, 6'd0, ADDRESS_REVISION,
+                        (frame[47:46] == KIND_READ) ? REVISION_VALUE : frame[31:0]);
+  if (response !== expected) begin
+    fail($sformatf("REVISION %s answered %h to frame %h, expected %h", where, response, frame, expected));
+  end
+endfunction
+
+function automatic logic [47:0] revision_frame(input logic [1:0] kind);
+  return make_frame(kind, 6'd0, ADDRESS_REVISION, (kind == KIND_READ) ? 32'd0 : next_random());
+endfunction
+
+// A ring access taken at the first ring edge after a ring reset alone
+task automatic ring_reset_first_access(input logic [47:0] frame, input string where);
+  logic [47:0] response;
+  @(posedge ring_clk);
+  #(0.4 * RING_PERIOD_NS);
+  ring_rst_n = 1'b0;
+  repeat (4) @(posedge ring_clk);
+  #(0.4 * RING_PERIOD_NS);
+  ring_rst_n = 1'b1;
+
+  // The frame is driven at the release edge and taken at the next
+  repeat (2) @(posedge ring_clk);
+  #(0.2 * RING_PERIOD_NS);
+  ring_access(frame, response);
+  if (ring_frame_taken_time - ring_release_time > RING_PERIOD_NS + 0.01
+      || ring_frame_taken_time - ring_release_time < RING_PERIOD_NS - 0.01) begin
+    fail($sformatf("REVISION access taken %0.2f ns after the ring reset release, not at the next edge",
+                   ring_frame_taken_time - ring_release_time));
+  end
+  check_revision_response(frame, response, where);
+endtask
+
+// A ring access taken at the first ring edge after the release edge R of a
+// core reset alone, at rest
+task automatic core_reset_first_access(input logic [47:0] frame, input string where);
+  logic [47:0] response;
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
+    ring_access(frame, response);
+  join
+  if (!(ring_frame_taken_time > core_release_time && ring_frame_taken_time - core_release_time < RING_PERIOD_NS)) begin
+    fail($sformatf("REVISION access taken %0.2f ns after the core reset release, not at the next ring edge",
+                   ring_frame_taken_time - core_release_time));
+  end
+  check_revision_response(frame, response, where);
+  discard_traffic();
+  row_block_ends_taken = 0;
+  wait_core_released();
+  wait_nz_ready();
+endtask
+
+task automatic run_revision();
+  logic [47:0] frame;
+  logic [47:0] response;
+  logic [31:0] status;
+  logic [31:0] written[4] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0003, 32'h5A5A_A5A5};
+  int          taken_before;
+
+  // At rest
+  expect_register(ADDRESS_REVISION, REVISION_VALUE, "after reset");
+  foreach (written[index]) begin
+    frame = make_frame(KIND_WRITE, 6'd0, ADDRESS_REVISION, written[index]);
+    ring_access(frame, response);
+    check_revision_response(frame, response, "written at rest");
+  end
+  expect_register(ADDRESS_REVISION, REVISION_VALUE, "after writes to it");
+  expect_register(ADDRESS_COL_BLOCKS, 32'd1, "after writes to REVISION");
+  ring_read(ADDRESS_STATUS, status);
+  if (status[18] !== 1'b0) begin
+    fail($sformatf("STATUS %h after writes to REVISION, a settings transfer is pending", status));
+  end
+  frame = make_frame(KIND_READ, 6'd1, ADDRESS_REVISION, 32'hDEAD_BEEF);
+  ring_access(frame, response);
+  if (response !== make_frame(KIND_READ, 6'd0, ADDRESS_REVISION, 32'hDEAD_BEEF)) begin
+    fail($sformatf("read of REVISION for the next node left as %h", response));
+  end
+
+  // In traffic, through a ring reset and a core reset
+  set_col_blocks(2);
+  taken_before = nz_taken;
+  for (int block = 0; block < 3; block++) begin
+    stim.random_row_block(2, 200, 0, 1023, 10);
+  end
+  wait_nz_taken(taken_before + 40);
+  revision_streaming = 1'b1;
+  fork
+    stream_revision_frames();
+  join_none
+  repeat (20) @(posedge ring_clk);
+  apply_ring_reset(0.6, 2.0 * RING_PERIOD_NS);
+  repeat (20) @(posedge ring_clk);
+  apply_core_reset(0.3, 3.0 * clk_period_ns);
+  while (!core_reset) begin
+    @(posedge clk);
+  end
+  discard_traffic();
+  row_block_ends_taken = 0;
+  stim.random_row_block(1, 300, 0, 1023, 10);
+  wait_core_released();
+  wait_nz_ready();
+  repeat (20) @(posedge ring_clk);
+  revision_streaming = 1'b0;
+  repeat (4) @(posedge ring_clk);
+  expect_register(ADDRESS_REVISION, REVISION_VALUE, "after resets in traffic");
+  wait_traffic_done();
+
+  // First ring cycle after each reset alone
+  ring_reset_first_access(revision_frame(KIND_READ), "read in the first ring cycle after a ring reset");
+  ring_reset_first_access(revision_frame(KIND_WRITE), "written in the first ring cycle after a ring reset");
+  core_reset_first_access(revision_frame(KIND_READ), "read in the first ring cycle after a core reset");
+  core_reset_first_access(revision_frame(KIND_WRITE), "written in the first ring cycle after a core reset");
+  expect_register(ADDRESS_REVISION, REVISION_VALUE, "after the resets alone");
+
+  // Traffic after them
+  stim.random_row_block(1, 100, 0, 1023, 0);
+  wait_traffic_done();
+  expect_status(1, STATE_ACCUMULATING, drained_since_reset, "after the REVISION accesses");
+endtask
diff --git a/tb/spmv_tb.sv b/tb/spmv_tb.sv
index 71aeb42..aae7164 100644
--- a/tb/spmv_tb.sv
+++ b/tb/spmv_tb.sv
@@ -272,17 +272,19 @@ module spmv_tb;
   bit      beat_error_sent      = 1'b0;
   realtime beat_error_set_time  = 0.0;
   realtime beat_error_sent_time = 0.0;
-  int      bad_beats_taken      = 0;
+  int      flagged_beats_taken  = 0;
+  int      padded_ends_taken    = 0;
 
   bit      core_sending         = 1'b0;
   realtime core_sending_time    = 0.0;
   realtime core_stopped_time    = 0.0;
 
-  function automatic bit beat_is_bad(logic [255:0] beat);
+  // Only a valid entry above the lowest end-of-block entry sets the flag
+  function automatic bit beat_sets_flag(logic [255:0] beat);
     bit ended;
     ended = 1'b0;
     for (int lane = 0; lane < LANES; lane++) begin
-      if (ended && (beat[ENTRY_BITS * lane + ENTRY_VALID] || beat[ENTRY_BITS * lane + END_OF_BLOCK])) begin
+      if (ended && beat[ENTRY_BITS * lane + ENTRY_VALID]) begin
         return 1'b1;
       end
       ended |= beat[ENTRY_BITS * lane + END_OF_BLOCK];
@@ -293,12 +295,15 @@ module spmv_tb;
   always @(posedge clk) begin
     if (core_reset) begin
       beat_error = 1'b0;
-    end else if (nz_valid === 1'b1 && nz_ready === 1'b1 && beat_is_bad(nz_data)) begin
+    end else if (nz_valid === 1'b1 && nz_ready === 1'b1 && beat_sets_flag(nz_data)) begin
       if (!beat_error) begin
         beat_error_set_time = $realtime;
       end
       beat_error = 1'b1;
-      bad_beats_taken++;
+      flagged_beats_taken++;
+    end else if (nz_valid === 1'b1 && nz_ready === 1'b1 && beat_end_flags(nz_data) > 1) begin
+      // End-of-block padding above the end, as the fabric sends it
+      padded_ends_taken++;
     end
     if (!core_reset && edges_since_release >= NZ_READY_EDGE) begin
       if (!core_sending) begin
@@ -696,6 +701,7 @@ module spmv_tb;
   bit          ring_expect_flag_free  = 1'b0;
   bit          ring_expect_flag_zero  = 1'b0;
   realtime     ring_status_taken_time = 0.0;
+  realtime     ring_frame_taken_time  = 0.0;
   logic [15:0] ring_col_blocks = 16'd1;
   int          ring_frames_out = 0;
 
@@ -715,6 +721,7 @@ module spmv_tb;
     case (address)
       ADDRESS_ID:         return ID_VALUE;
       ADDRESS_COL_BLOCKS: return {16'd0, ring_col_blocks};
+      ADDRESS_REVISION:   return REVISION_VALUE;
       default:            return 32'd0;
     endcase
   endfunction
@@ -762,8 +769,9 @@ module spmv_tb;
     end else if (ring_in_valid !== 1'b1) begin
       ring_expect_valid = 1'b0;
     end else begin
-      ring_expect_valid = 1'b1;
-      ring_expect_frame = ring_in_frame;
+      ring_expect_valid     = 1'b1;
+      ring_expect_frame     = ring_in_frame;
+      ring_frame_taken_time = $realtime;
       if ((kind == KIND_WRITE || kind == KIND_READ) && hop != 0) begin
         ring_expect_frame[45:40] = hop - 6'd1;
       end else if (kind == KIND_WRITE) begin
@@ -1084,6 +1092,9 @@ module spmv_tb;
       "beat_valid_above":  run_beat_fault(BEAT_VALID_ABOVE);
       "beat_padding_end":  run_beat_fault(BEAT_PADDING_END);
       "beat_error_resets": run_beat_error_resets();
+      "beat_flags":        run_beat_flags();
+      "fabric_padding":    run_fabric_padding();
+      "revision":          run_revision();
       default:             fail({"unknown test ", name});
     endcase
   endtask
