diff --git a/rtl/beat_entry.sv b/rtl/beat_entry.sv
index c9108e9..effca94 100644
--- a/rtl/beat_entry.sv
+++ b/rtl/beat_entry.sv
@@ -28,7 +28,8 @@ module beat_entry
   output logic [3:0]                 lane_row_block_end,
 
   output logic [COUNT_BITS-1:0]      count_in_use,
-  output logic [11:0]                row_blocks_done
+  output logic [11:0]                row_blocks_done,
+  output logic                       beat_error
 );
 
   logic                      ready;
@@ -198,4 +199,39 @@ module beat_entry
     end
   end
 
+  // ==========================================================================
+  // Beat error flag
+  // ==========================================================================
+
+  // Set when a taken beat holds a valid or end-of-block entry above its
+  // lowest end-of-block entry. Cleared by the core reset alone.
+  logic [LANES-1:0] nz_end;
+  logic [LANES-1:0] nz_marked;
+  logic [LANES-1:0] end_below;
+  logic             beat_bad;
+
+  always_comb begin
+    for (int l = 0; l < LANES; l++) begin
+      nz_end[l]    = nz_fields[l][END_OF_BLOCK];
+      nz_marked[l] = nz_fields[l][END_OF_BLOCK] | nz_fields[l][ENTRY_VALID];
+    end
+  end
+
+  always_comb begin
+    end_below[0] = 1'b0;
+    for (int l = 1; l < LANES; l++) begin
+      end_below[l] = end_below[l-1] | nz_end[l-1];
+    end
+  end
+
+  assign beat_bad = |(end_below & nz_marked);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      beat_error <= 1'b0;
+    end else if (nz_valid & ready & beat_bad) begin
+      beat_error <= 1'b1;
+    end
+  end
+
 endmodule
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index fe9b710..c42d7ce 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -18,6 +18,7 @@ module ring_node
   input  logic [COUNT_BITS-1:0] count_in_use,
   input  logic [1:0]            core_state,
   input  logic [11:0]           row_blocks_done,
+  input  logic                  beat_error,
   input  logic                  clear_done
 );
 
@@ -44,7 +45,7 @@ module ring_node
   logic                  settings_acknowledge;
   logic                  fetch;
   logic                  status_request;
-  logic [29:0]           status_data;
+  logic [30:0]           status_data;
   logic                  status_acknowledge;
 
   logic                  settings_acknowledge_ring;
@@ -69,7 +70,7 @@ module ring_node
 
   logic                  ring_valid;
   logic [COUNT_BITS-1:0] count_ring;
-  logic [29:0]           status_ring;
+  logic [30:0]           status_ring;
   logic                  send_pending;
   logic                  transfer_pending;
 
@@ -89,7 +90,7 @@ module ring_node
     case (frame_address)
       ADDRESS_ID:     read_value = ID_VALUE;
       ADDRESS_COUNT:  read_value = {16'd0, count_ring};
-      ADDRESS_STATUS: read_value = {status_ring[29:18], 1'b0, transfer_pending, status_ring[17:0]};
+      ADDRESS_STATUS: read_value = {status_ring[29:18], status_ring[30], transfer_pending, status_ring[17:0]};
       default:        read_value = 32'd0;
     endcase
   end
@@ -248,7 +249,7 @@ module ring_node
   // not change the data that the ring may be sampling.
   always_ff @(posedge clk) begin
     if (status_load) begin
-      status_data <= {row_blocks_done, core_state, count_in_use};
+      status_data <= {beat_error, row_blocks_done, core_state, count_in_use};
     end
   end
 
diff --git a/rtl/spmv_engine.sv b/rtl/spmv_engine.sv
index d57bb2a..acaea7c 100644
--- a/rtl/spmv_engine.sv
+++ b/rtl/spmv_engine.sv
@@ -65,6 +65,7 @@ module spmv_engine
   logic [COUNT_BITS-1:0] count_in_use;
   logic [1:0]            core_state;
   logic [11:0]           row_blocks_done;
+  logic                  beat_error;
   logic                  clear_done;
 
   ring_node ring (
@@ -80,6 +81,7 @@ module spmv_engine
     .count_in_use    (count_in_use),
     .core_state      (core_state),
     .row_blocks_done (row_blocks_done),
+    .beat_error      (beat_error),
     .clear_done      (clear_done)
   );
 
@@ -136,7 +138,8 @@ module spmv_engine
     .lane_end_of_block  (lane_end_of_block),
     .lane_row_block_end (lane_row_block_end),
     .count_in_use       (count_in_use),
-    .row_blocks_done    (row_blocks_done)
+    .row_blocks_done    (row_blocks_done),
+    .beat_error         (beat_error)
   );
 
   // ==========================================================================
