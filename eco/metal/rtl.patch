diff --git a/rtl/beat_entry.sv b/rtl/beat_entry.sv
index effca94..d8a3b4a 100644
--- a/rtl/beat_entry.sv
+++ b/rtl/beat_entry.sv
@@ -203,17 +203,17 @@ module beat_entry
   // Beat error flag
   // ==========================================================================
 
-  // Set when a taken beat holds a valid or end-of-block entry above its
-  // lowest end-of-block entry. Cleared by the core reset alone.
+  // Set when a taken beat holds a valid entry above its lowest end-of-block
+  // entry. Cleared by the core reset alone.
   logic [LANES-1:0] nz_end;
-  logic [LANES-1:0] nz_marked;
+  logic [LANES-1:0] nz_entry_valid;
   logic [LANES-1:0] end_below;
   logic             beat_bad;
 
   always_comb begin
     for (int l = 0; l < LANES; l++) begin
-      nz_end[l]    = nz_fields[l][END_OF_BLOCK];
-      nz_marked[l] = nz_fields[l][END_OF_BLOCK] | nz_fields[l][ENTRY_VALID];
+      nz_end[l]         = nz_fields[l][END_OF_BLOCK];
+      nz_entry_valid[l] = nz_fields[l][ENTRY_VALID];
     end
   end
 
@@ -224,7 +224,7 @@ module beat_entry
     end
   end
 
-  assign beat_bad = |(end_below & nz_marked);
+  assign beat_bad = |(end_below & nz_entry_valid);
 
   always_ff @(posedge clk) begin
     if (reset) begin
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index c42d7ce..2425afe 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -30,11 +30,16 @@ module ring_node
   localparam logic [1:0]  KIND_READ       = 2'd2;
   localparam logic [1:0]  KIND_RESPONSE   = 2'd3;
 
-  localparam logic [7:0]  ADDRESS_ID      = 8'h00;
-  localparam logic [7:0]  ADDRESS_COUNT   = 8'h01;
-  localparam logic [7:0]  ADDRESS_STATUS  = 8'h02;
+  localparam logic [7:0]  ADDRESS_ID       = 8'h00;
+  localparam logic [7:0]  ADDRESS_COUNT    = 8'h01;
+  localparam logic [7:0]  ADDRESS_STATUS   = 8'h02;
+  localparam logic [7:0]  ADDRESS_REVISION = 8'h03;
 
-  localparam logic [31:0] ID_VALUE        = 32'h5350_4D56;
+  localparam logic [31:0] ID_VALUE         = 32'h5350_4D56;
+
+  // Metal revision number. The layout takes it from tie cells, so that a
+  // later metal revision can change it in metal alone.
+  localparam logic [31:0] REVISION_VALUE   = 32'h0000_0001;
 
   // ==========================================================================
   // Crossing signals
@@ -88,10 +93,11 @@ module ring_node
   // Register read
   always_comb begin
     case (frame_address)
-      ADDRESS_ID:     read_value = ID_VALUE;
-      ADDRESS_COUNT:  read_value = {16'd0, count_ring};
-      ADDRESS_STATUS: read_value = {status_ring[29:18], status_ring[30], transfer_pending, status_ring[17:0]};
-      default:        read_value = 32'd0;
+      ADDRESS_ID:       read_value = ID_VALUE;
+      ADDRESS_COUNT:    read_value = {16'd0, count_ring};
+      ADDRESS_STATUS:   read_value = {status_ring[29:18], status_ring[30], transfer_pending, status_ring[17:0]};
+      ADDRESS_REVISION: read_value = REVISION_VALUE;
+      default:          read_value = 32'd0;
     endcase
   end
 
