--- a/rtl/bioko_dce.sv
+++ b/rtl/bioko_dce.sv
@@ -105,6 +105,10 @@
   logic        ev_split;
   logic        ev_subchunk;
   logic        ev_pair;
+  logic        keep_fault;
+
+  // ingest beats that break the in_tkeep rule at byte 0 or byte 15
+  assign keep_fault = in_tvalid && in_tready && (!in_tkeep[0] || (!in_tlast && !in_tkeep[15]));
 
   bioko_regport u_regport (
     .reg_clk      (reg_clk),
@@ -126,7 +130,8 @@
     .ev_chunk     (ev_chunk),
     .ev_split     (ev_split),
     .ev_subchunk  (ev_subchunk),
-    .ev_pair      (ev_pair)
+    .ev_pair      (ev_pair),
+    .keep_fault   (keep_fault)
   );
 
   // ingest
--- a/rtl/bioko_regport.sv
+++ b/rtl/bioko_regport.sv
@@ -18,7 +18,8 @@
   input  logic        ev_chunk,
   input  logic        ev_split,
   input  logic        ev_subchunk,
-  input  logic        ev_pair
+  input  logic        ev_pair,
+  input  logic        keep_fault
 );
 
   logic        request;
@@ -64,7 +65,8 @@
     .ev_chunk      (ev_chunk),
     .ev_split      (ev_split),
     .ev_subchunk   (ev_subchunk),
-    .ev_pair       (ev_pair)
+    .ev_pair       (ev_pair),
+    .keep_fault    (keep_fault)
   );
 
 endmodule
--- a/rtl/bioko_regport_regs.sv
+++ b/rtl/bioko_regport_regs.sv
@@ -17,7 +17,8 @@
   input  logic        ev_chunk,
   input  logic        ev_split,
   input  logic        ev_subchunk,
-  input  logic        ev_pair
+  input  logic        ev_pair,
+  input  logic        keep_fault
 );
 
   logic request_sync;
@@ -85,6 +86,17 @@
     end
   end
 
+  // keep error flag, a clear keeps the fault of its own cycle
+  logic keep_error;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      keep_error <= 1'b0;
+    end else begin
+      keep_error <= keep_fault || (keep_error && !clear);
+    end
+  end
+
   // read data, held until the next read
   logic [31:0] read_value;
 
@@ -93,7 +105,7 @@
       REG_ID:        read_value = ID_VALUE;
       REG_CUT_MASK:  read_value = cfg_cut_mask;
       REG_MIN_COPY:  read_value = {18'd0, cfg_min_copy};
-      REG_STATUS:    read_value = {28'd0, aligned, side_busy, pm_sleep_ack};
+      REG_STATUS:    read_value = {27'd0, keep_error, aligned, side_busy, pm_sleep_ack};
       REG_CHUNKS:    read_value = counters[0];
       REG_SPLITS:    read_value = counters[1];
       REG_SUBCHUNKS: read_value = counters[2];
