diff -ru a/rtl/top/pcbf_axil_slave.sv b/rtl/top/pcbf_axil_slave.sv
--- a/rtl/top/pcbf_axil_slave.sv
+++ b/rtl/top/pcbf_axil_slave.sv
@@ -4,7 +4,7 @@
 // raises the ready signals from registers in the next cycle, so no path from
 // an input port to an output port is combinational. Steering table accesses go to the clk domain as a request
 // level that the bridge answers with an acknowledge level, and they are held
-// off while the core is in reset.
+// off while the core is in reset, and so are writes to the counters.
 module pcbf_axil_slave (
   input  logic        axil_clk,
   input  logic        axil_rst_n,
@@ -28,6 +28,7 @@
   input  logic        core_reset_pin_n,
   input  logic        core_reset_n,
   output logic        register_write,
+  output logic [2:0]  counter_clear,
   output logic [3:0]  register_index,
   output logic [31:0] write_data,
   output logic [3:0]  write_strobe,
@@ -60,6 +61,10 @@
     STATE_READ_RESPONSE
   } state_t;
 
+  localparam logic [3:0] INDEX_CHANNEL_ERRORS = 4'd9;
+  localparam logic [3:0] INDEX_OVERRUNS = 4'd10;
+  localparam logic [3:0] INDEX_SKIPPED_SWEEPS = 4'd11;
+
   localparam logic [1:0] RESPONSE_OKAY = 2'b00;
   localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
 
@@ -76,7 +81,10 @@
   logic    switch_to_write;
   logic    switch_to_read;
   logic    table_target;
+  logic    counter_target;
+  logic    clear_taken;
   logic    held;
+  logic    write_held;
   logic    bridge_idle;
   logic    local_reset_n;
   logic    core_in_reset;
@@ -113,24 +121,38 @@
   assign write_request = s_axil_awvalid && s_axil_wvalid;
   assign read_request = s_axil_arvalid;
   assign table_target = (target == TARGET_STEER) || ((target == TARGET_STEER_ALL) && !table_read);
+  assign counter_target = (target == TARGET_REGISTER) && (register_index >= INDEX_CHANNEL_ERRORS) && (register_index <= INDEX_SKIPPED_SWEEPS);
   assign held = table_target && !local_reset_n;
+  assign write_held = (table_target || counter_target) && !local_reset_n;
 
-  assign s_axil_awready = write_ready && !held;
-  assign s_axil_wready = write_ready && !held;
+  assign s_axil_awready = write_ready && !write_held;
+  assign s_axil_wready = write_ready && !write_held;
   assign s_axil_arready = read_ready && !held;
 
-  assign write_handshake = (state == STATE_WRITE_ACCEPT) && write_request && !held;
+  assign write_handshake = (state == STATE_WRITE_ACCEPT) && write_request && !write_held;
   assign read_handshake = (state == STATE_READ_ACCEPT) && read_request && !held;
   assign bridge_idle = !table_ack && !table_busy;
 
   // While a table access is held, a write on the other channel is taken
   // instead, as idle would take it first, and so is a read that needs no
-  // table. Register accesses therefore go on during rst_n.
+  // table. Register accesses therefore go on during rst_n. Counter writes
+  // are held as table writes are, and held is kept apart from write_held
+  // only so that the read side's logic stays as it was.
   assign switch_to_write = (state == STATE_READ_ACCEPT) && held && write_request;
-  assign switch_to_read = (state == STATE_WRITE_ACCEPT) && held && read_request && (read_target != TARGET_STEER);
+  assign switch_to_read = (state == STATE_WRITE_ACCEPT) && write_held && read_request && (read_target != TARGET_STEER);
 
   assign register_write = write_handshake && (target == TARGET_REGISTER);
 
+  // Counter clears, for the clk domain. They are decoded from registers only,
+  // without the valid inputs or s_axil_aresetn, so that the path to the
+  // counters is a whole clk cycle. A write in WRITE_ACCEPT that is not held
+  // is taken at the end of the cycle, so the clear covers both clk cycles of
+  // the s_axil_aclk cycle in which the write is taken.
+  assign clear_taken = (state == STATE_WRITE_ACCEPT) && counter_target && local_reset_n && (write_strobe != 4'd0);
+  assign counter_clear[0] = clear_taken && (register_index == INDEX_CHANNEL_ERRORS);
+  assign counter_clear[1] = clear_taken && (register_index == INDEX_OVERRUNS);
+  assign counter_clear[2] = clear_taken && (register_index == INDEX_SKIPPED_SWEEPS);
+
   // request fields
   always_ff @(posedge axil_clk) begin
     if (((state == STATE_IDLE) && write_request) || switch_to_write) begin
diff -ru a/rtl/top/pcbf_ingest.sv b/rtl/top/pcbf_ingest.sv
--- a/rtl/top/pcbf_ingest.sv
+++ b/rtl/top/pcbf_ingest.sv
@@ -17,6 +17,7 @@
   output logic [127:0] write_data,
   output logic         write_last,
   output logic         write_stop_point,
+  input  logic         clear_channel_errors,
   output logic [15:0]  channel_errors
 );
 
@@ -115,6 +116,8 @@
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
       channel_errors <= 16'd0;
+    end else if (clear_channel_errors) begin
+      channel_errors <= 16'd0;
     end else if (channel_error && (channel_errors != 16'hFFFF)) begin
       channel_errors <= channel_errors + 16'd1;
     end
diff -ru a/rtl/top/pcbf_regs.sv b/rtl/top/pcbf_regs.sv
--- a/rtl/top/pcbf_regs.sv
+++ b/rtl/top/pcbf_regs.sv
@@ -172,7 +172,7 @@
     read_data = 32'd0;
     case (read_index)
       INDEX_ID: read_data = 32'h5043_4246;
-      INDEX_INFO: read_data = {16'd0, 8'd1, 5'd0, LANES};
+      INDEX_INFO: read_data = {16'd0, 8'd2, 5'd0, LANES};
       INDEX_CONTROL: read_data = {30'd0, pause, 1'b0};
       INDEX_STATUS: read_data = {29'd0, core_in_reset, sweep_running, commit_pending};
       INDEX_DUMP_LEN: read_data = {12'd0, dump_length};
diff -ru a/rtl/top/pcbf_sweep_ctrl.sv b/rtl/top/pcbf_sweep_ctrl.sv
--- a/rtl/top/pcbf_sweep_ctrl.sv
+++ b/rtl/top/pcbf_sweep_ctrl.sv
@@ -28,6 +28,8 @@
   output logic [2:0] tag_lanes,
   output logic [4:0] tag_scale,
   output logic       sweep_running,
+  input  logic       clear_overruns,
+  input  logic       clear_skipped_sweeps,
   output logic [15:0] overruns,
   output logic [15:0] skipped_sweeps
 );
@@ -143,10 +145,14 @@
       overruns <= 16'd0;
       skipped_sweeps <= 16'd0;
     end else begin
-      if (cut && (overruns != 16'hFFFF)) begin
+      if (clear_overruns) begin
+        overruns <= 16'd0;
+      end else if (cut && (overruns != 16'hFFFF)) begin
         overruns <= overruns + 16'd1;
       end
-      if (start_pending && pause && (skipped_sweeps != 16'hFFFF)) begin
+      if (clear_skipped_sweeps) begin
+        skipped_sweeps <= 16'd0;
+      end else if (start_pending && pause && (skipped_sweeps != 16'hFFFF)) begin
         skipped_sweeps <= skipped_sweeps + 16'd1;
       end
     end
diff -ru a/rtl/top/pcbf_top.sv b/rtl/top/pcbf_top.sv
--- a/rtl/top/pcbf_top.sv
+++ b/rtl/top/pcbf_top.sv
@@ -139,6 +139,7 @@
   logic [15:0]  overruns;
   logic [15:0]  skipped_sweeps;
   logic [15:0]  dump_count;
+  logic [2:0]   counter_clear;
 
   // scan links between the partitions
   logic [7:0]   scan_link [3];
@@ -163,6 +164,7 @@
     .write_data       (write_data),
     .write_last       (write_last),
     .write_stop_point (write_stop_point),
+    .clear_channel_errors (counter_clear[0]),
     .channel_errors   (channel_errors)
   );
 
@@ -227,6 +229,7 @@
     .core_reset_pin_n   (rst_n),
     .core_reset_n       (core_reset_n),
     .register_write     (register_write),
+    .counter_clear      (counter_clear),
     .register_index     (register_index),
     .write_data         (write_register_data),
     .write_strobe       (write_register_strobe),
@@ -336,6 +339,8 @@
     .tag_lanes      (tag_lanes),
     .tag_scale      (tag_scale),
     .sweep_running  (sweep_running),
+    .clear_overruns (counter_clear[1]),
+    .clear_skipped_sweeps (counter_clear[2]),
     .overruns       (overruns),
     .skipped_sweeps (skipped_sweeps)
   );
