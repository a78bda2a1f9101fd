diff -ruN a/rtl/dedup_port_input.sv b/rtl/dedup_port_input.sv
--- a/rtl/dedup_port_input.sv
+++ b/rtl/dedup_port_input.sv
@@ -126,13 +126,14 @@
   end
 
   // STALL COUNT
+  // The count saturates: it holds at 0xFFFF until the port domain's reset clears it.
   always_ff @(posedge clk) begin
     if (reset) begin
       stall_q <= 1'b0;
       stall_count_q <= '0;
     end else begin
       stall_q <= in_valid & ~in_ready;
-      if (stall_q) begin
+      if (stall_q & ~&stall_count_q) begin
         stall_count_q <= stall_count_q + 16'd1;
       end
     end
diff -ruN a/rtl/dedup_top_registers.sv b/rtl/dedup_top_registers.sv
--- a/rtl/dedup_top_registers.sv
+++ b/rtl/dedup_top_registers.sv
@@ -145,6 +145,12 @@
   end
 
   // COUNTERS
+  // LOOKUP_COUNT wraps, since it is read as a rate. DROP_COUNT, LATE_COUNT and AGED_COUNT saturate: each holds at
+  // 0xFFFF until the core domain's reset clears it, and AGED_COUNT takes 0xFFFF when its sum would pass it.
+  logic [16:0] aged_sum;
+
+  assign aged_sum = {1'b0, aged_count} + {14'd0, aged_event};
+
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       lookup_count <= 16'd0;
@@ -156,7 +162,7 @@
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       drop_count <= 16'd0;
-    end else if (drop_event) begin
+    end else if (drop_event & ~&drop_count) begin
       drop_count <= drop_count + 16'd1;
     end
   end
@@ -164,7 +170,7 @@
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       late_count <= 16'd0;
-    end else if (late_event) begin
+    end else if (late_event & ~&late_count) begin
       late_count <= late_count + 16'd1;
     end
   end
@@ -173,7 +179,7 @@
     if (core_reset) begin
       aged_count <= 16'd0;
     end else if (aged_event != 3'd0) begin
-      aged_count <= aged_count + {13'd0, aged_event};
+      aged_count <= aged_sum[16] ? 16'hFFFF : aged_sum[15:0];
     end
   end
 
