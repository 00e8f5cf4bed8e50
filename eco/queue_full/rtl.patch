--- a/rtl/fsync_egress.sv
+++ b/rtl/fsync_egress.sv
@@ -15,7 +15,8 @@
   output logic [63:0] dsc_data,
   input  logic        dsc_ready,
 
-  output logic        evt_descriptor
+  output logic        evt_descriptor,
+  output logic        queue_full
 );
 
   localparam int ADDRESS_BITS = 6;
@@ -65,6 +66,16 @@
     end
   end
 
+  // The queue is full while its SRAM holds DEPTH descriptors, whatever
+  // the capture and port registers hold
+  always_ff @(posedge clk_d2 or negedge rst_n) begin
+    if (!rst_n) begin
+      queue_full <= 1'b0;
+    end else begin
+      queue_full <= !queue_ready;
+    end
+  end
+
   // load the SRAM pin registers
   logic                    pin_request;
   logic                    pin_write;
--- a/rtl/fsync_pkg.sv
+++ b/rtl/fsync_pkg.sv
@@ -46,7 +46,7 @@
   localparam logic [3:0] GENERATOR_1 = 4'b1011;
 
   // register file defaults
-  localparam logic [31:0] ID_VALUE = 32'h4653_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4653_0002;
   localparam logic [7:0] THRESHOLD_DEFAULT = 8'h60;
   localparam logic [3:0] DC_SHIFT_DEFAULT = 4'd6;
   localparam logic [4:0] HAMMING_MAX_DEFAULT = 5'd4;
--- a/rtl/fsync_regs.sv
+++ b/rtl/fsync_regs.sv
@@ -36,7 +36,8 @@
   input  logic        evt_descriptor,
 
   input  logic        core_in_reset,
-  input  logic        sync_error
+  input  logic        sync_error,
+  input  logic        queue_full
 );
 
   localparam int COUNTERS = 7;
@@ -72,6 +73,7 @@
   logic                     status_sync_error;
   logic                     status_config_valid;
   logic                     status_core_reset;
+  logic                     status_queue_full;
   logic [COUNTERS-1:0][31:0] counter_copy;
 
   // decode the address
@@ -88,7 +90,7 @@
       12'h00C: read_value[3:0] = dc_shift;
       12'h010: read_value = {5'd0, max_length, 11'd0, hamming_max};
       12'h014: read_value[27:0] = ts_preset;
-      12'h018: read_value[2:0] = {status_core_reset, status_config_valid, status_sync_error};
+      12'h018: read_value[3:0] = {status_queue_full, status_core_reset, status_config_valid, status_sync_error};
       12'h020: read_value = counter_copy[0];
       12'h024: read_value = counter_copy[1];
       12'h028: read_value = counter_copy[2];
@@ -444,4 +446,11 @@
     .q(status_core_reset)
   );
 
+  fsync_sync2 u_queue_full_sync (
+    .clk(clk_regs),
+    .rst_n(apb_rst_n),
+    .d(queue_full),
+    .q(status_queue_full)
+  );
+
 endmodule
--- a/rtl/fsync_top.sv
+++ b/rtl/fsync_top.sv
@@ -275,6 +275,7 @@
   );
 
   logic evt_descriptor;
+  logic queue_full;
 
   // descriptor queue
   fsync_egress u_egress (
@@ -288,7 +289,8 @@
     .dsc_valid(dsc_valid),
     .dsc_data(dsc_data),
     .dsc_ready(dsc_ready),
-    .evt_descriptor(evt_descriptor)
+    .evt_descriptor(evt_descriptor),
+    .queue_full(queue_full)
   );
 
   // register file
@@ -322,7 +324,8 @@
     .evt_overlap(evt_overlap),
     .evt_descriptor(evt_descriptor),
     .core_in_reset(core_in_reset),
-    .sync_error(sync_error)
+    .sync_error(sync_error),
+    .queue_full(queue_full)
   );
 
 endmodule
