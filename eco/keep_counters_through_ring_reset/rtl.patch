diff -ru a/rtl/dedup_bundle_sync.sv b/rtl/dedup_bundle_sync.sv
--- a/rtl/dedup_bundle_sync.sv
+++ b/rtl/dedup_bundle_sync.sv
@@ -1,7 +1,8 @@
 // Continuously running toggle handshake that moves a held word between clock domains.
 module dedup_bundle_sync #(
   parameter int WIDTH        = 8,
-  parameter int RETURN_WIDTH = 1
+  parameter int RETURN_WIDTH = 1,
+  parameter bit KEEP_RETURN  = 1'b0    // returned word survives a source reset
 ) (
   input  logic                    source_clk,
   input  logic                    source_reset,
@@ -10,6 +11,7 @@
   output logic                    source_return_valid,
   input  logic                    destination_clk,
   input  logic                    destination_reset,
+  input  logic                    destination_reset_request,   // asynchronous, read only with KEEP_RETURN
   output logic [WIDTH-1:0]        destination_data,
   output logic                    destination_valid,
   input  logic [RETURN_WIDTH-1:0] destination_return_data
@@ -49,11 +51,48 @@
     if (source_clear) begin
       request_q <= 1'b0;
       source_return_valid <= 1'b0;
-      source_return <= '0;
     end else begin
       source_return_valid <= request_start;
       if (request_start) begin
         request_q <= ~request_q;
+      end
+    end
+  end
+
+  // RETURNED WORD
+  if (KEEP_RETURN) begin : g_kept_return
+    logic destination_request_seen;
+    logic return_skip_q;
+
+    dedup_sync u_destination_request_sync (
+      .clk (source_clk),
+      .d   (destination_reset_request),
+      .q   (destination_request_seen)
+    );
+
+    // The first word after a source reset or a seen destination reset request is not taken. It may have been
+    // captured before the destination clock stopped, or come from a destination that its reset never reached.
+    always_ff @(posedge source_clk) begin
+      if (source_reset | destination_request_seen) begin
+        return_skip_q <= 1'b1;
+      end else if (request_start & ~destination_reset_seen) begin
+        return_skip_q <= 1'b0;
+      end
+    end
+
+    // The destination's reset clears the copy, as it clears what the copy stands for. A source reset leaves it.
+    always_ff @(posedge source_clk) begin
+      if (destination_reset_seen | destination_request_seen) begin
+        source_return <= '0;
+      end else if (request_start & ~source_reset & ~return_skip_q) begin
+        source_return <= return_held_q;
+      end
+    end
+  end else begin : g_cleared_return
+    always_ff @(posedge source_clk) begin
+      if (source_clear) begin
+        source_return <= '0;
+      end else if (request_start) begin
         source_return <= return_held_q;
       end
     end
diff -ru a/rtl/dedup_port.sv b/rtl/dedup_port.sv
--- a/rtl/dedup_port.sv
+++ b/rtl/dedup_port.sv
@@ -125,6 +125,7 @@
     .ring_out_data   (ring_out_data),
     .port_clk        (port_clk),
     .port_reset      (port_reset),
+    .port_reset_request_raw (~port_rst_n | ~core_rst_n),
     .packet_count    (packet_count),
     .stall_count     (stall_count),
     .mask_control    (mask_control),
diff -ru a/rtl/dedup_port_descriptor_queue.sv b/rtl/dedup_port_descriptor_queue.sv
--- a/rtl/dedup_port_descriptor_queue.sv
+++ b/rtl/dedup_port_descriptor_queue.sv
@@ -55,6 +55,7 @@
     .source_return_valid     (),
     .destination_clk         (core_clk),
     .destination_reset       (core_reset),
+    .destination_reset_request (1'b0),
     .destination_data        (core_word),
     .destination_valid       (core_word_valid),
     .destination_return_data (core_read_pointer)
diff -ru a/rtl/dedup_port_registers.sv b/rtl/dedup_port_registers.sv
--- a/rtl/dedup_port_registers.sv
+++ b/rtl/dedup_port_registers.sv
@@ -9,6 +9,7 @@
 
   input  logic        port_clk,
   input  logic        port_reset,
+  input  logic        port_reset_request_raw,   // asynchronous, either reset of the port side
   input  logic [15:0] packet_count,
   input  logic [15:0] stall_count,
   output logic [3:0]  mask_control,
@@ -77,10 +78,12 @@
 
   // CONFIGURATION CROSSING
   // The port side keeps its own copy, so a ring reset that clears the
-  // crossing leaves the mask in use until the default arrives.
+  // crossing leaves the mask in use until the default arrives. The ring side
+  // keeps its copy of the counters through a ring reset.
   dedup_bundle_sync #(
     .WIDTH        (4),
-    .RETURN_WIDTH (32)
+    .RETURN_WIDTH (32),
+    .KEEP_RETURN  (1'b1)
   ) u_config_sync (
     .source_clk              (ring_clk),
     .source_reset            (ring_reset),
@@ -89,6 +92,7 @@
     .source_return_valid     (),
     .destination_clk         (port_clk),
     .destination_reset       (port_reset),
+    .destination_reset_request (port_reset_request_raw),
     .destination_data        (config_word),
     .destination_valid       (config_valid),
     .destination_return_data ({packet_count, stall_count})
diff -ru a/rtl/dedup_top.sv b/rtl/dedup_top.sv
--- a/rtl/dedup_top.sv
+++ b/rtl/dedup_top.sv
@@ -351,6 +351,7 @@
     .ring_out_data  (ring_data[0]),
     .core_clk       (core_clk),
     .core_reset     (core_reset),
+    .core_reset_request_raw (~core_rst_n),
     .window         (window),
     .port_enable    (port_enable),
     .watchdog_limit (watchdog_limit),
diff -ru a/rtl/dedup_top_registers.sv b/rtl/dedup_top_registers.sv
--- a/rtl/dedup_top_registers.sv
+++ b/rtl/dedup_top_registers.sv
@@ -11,6 +11,7 @@
   // CORE
   input  logic        core_clk,
   input  logic        core_reset,
+  input  logic        core_reset_request_raw,   // asynchronous
   output logic [13:0] window,
   output logic [3:0]  port_enable,
   output logic [15:0] watchdog_limit,
@@ -105,13 +106,15 @@
 
   // CROSSING
   // Configuration goes to core_clk on the request and the counters and
-  // status come back on the acknowledge of the same running handshake.
+  // status come back on the acknowledge of the same running handshake. The
+  // ring side keeps its copy of them through a ring reset.
   assign ring_config = {ring_watchdog, ring_port_enable, ring_window};
   assign core_status = {port_absent, table_ready, aged_count, late_count, drop_count, lookup_count};
 
   dedup_bundle_sync #(
     .WIDTH        (CONFIG_BITS),
-    .RETURN_WIDTH (STATUS_BITS)
+    .RETURN_WIDTH (STATUS_BITS),
+    .KEEP_RETURN  (1'b1)
   ) u_crossing (
     .source_clk              (ring_clk),
     .source_reset            (ring_reset),
@@ -120,6 +123,7 @@
     .source_return_valid     (),
     .destination_clk         (core_clk),
     .destination_reset       (core_reset),
+    .destination_reset_request (core_reset_request_raw),
     .destination_data        (core_config),
     .destination_valid       (core_config_valid),
     .destination_return_data (core_status)
