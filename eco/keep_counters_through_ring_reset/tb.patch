diff -ruN a/tb/dedup_tb.sv b/tb/dedup_tb.sv
--- a/tb/dedup_tb.sv
+++ b/tb/dedup_tb.sv
@@ -19,6 +19,7 @@
   logic core_clk = 1'b0;
   logic ring_clk = 1'b0;
   logic [PORTS-1:0] port_clk = '0;
+  bit core_clock_stopped = 1'b0;
   bit [PORTS-1:0] port_clock_stopped = '0;
   realtime port_period [PORTS] = '{default: PORT_PERIOD};   // a MAC may run slower than 900 MHz
   logic core_rst_n = 1'b0;
@@ -144,7 +145,10 @@
     real period;
     if ($value$plusargs("period_ns=%f", period)) core_half_period = period / 2.0;
     #0.11;
-    forever #(core_half_period) core_clk = ~core_clk;
+    forever begin
+      #(core_half_period);
+      if (!(core_clock_stopped && !core_clk)) core_clk = ~core_clk;
+    end
   end
 
   initial forever #(RING_HALF_PERIOD) ring_clk = ~ring_clk;
@@ -599,11 +603,13 @@
     end
   end
 
+  // Without on_edge the header is queued at once, so a call made just after an edge sends it
+  // at the next one.
   task automatic ring_access(bit read, int hop, logic [10:0] address, logic [15:0] data,
-                             output logic [15:0] result);
+                             output logic [15:0] result, input bit on_edge = 1'b1);
     int waited;
     logic [15:0] header;
-    @(posedge ring_clk);
+    if (on_edge) @(posedge ring_clk);
     ring_words.delete();
     ring_send.push_back({1'b1, read ? 2'b10 : 2'b01, 3'(hop), address});
     repeat ($urandom % 3) ring_send.push_back(17'h0);
@@ -631,8 +637,9 @@
     if (hop >= 1 && hop <= PORTS && address == PORT_MASK_CTRL) model_mask_ctrl[hop-1] = data[3:0];
   endtask
 
-  task automatic ring_read(int hop, logic [10:0] address, output logic [15:0] result);
-    ring_access(1'b1, hop, address, 16'h0, result);
+  task automatic ring_read(int hop, logic [10:0] address, output logic [15:0] result,
+                           input bit on_edge = 1'b1);
+    ring_access(1'b1, hop, address, 16'h0, result, on_edge);
   endtask
 
   task automatic ring_check(int hop, logic [10:0] address, logic [15:0] value,
@@ -957,8 +964,8 @@
   task automatic check_port_counters();
     #300;
     for (int port = 0; port < PORTS; port++) begin
-      ring_check(port + 1, PORT_PACKET_COUNT, 16'(packets_sent[port]));
-      ring_check(port + 1, PORT_STALL_COUNT, 16'(stall_cycles[port]));
+      ring_check(port + 1, PORT_PACKET_COUNT, 16'(packets_sent[port] - packets_base[port]));
+      ring_check(port + 1, PORT_STALL_COUNT, 16'(stall_cycles[port] - stalls_base[port]));
     end
   endtask
 
@@ -1035,6 +1042,342 @@
     settle_configuration();
   endtask
 
+  // COUNTER COPIES
+  // A ring node's copy of a counter is at most 10 ring cycles old while its domain's clock runs.
+  localparam realtime COPY_AGE = 50.0;
+  // The design counts a packet up to 4 port cycles after the bench does, and the bench's counts
+  // are sampled once a ring cycle, so the window of accepted values is widened by 2 ring cycles.
+  localparam realtime COUNT_SLACK = 10.0;
+  localparam int COPY_SLOTS = 5 + 2 * PORTS;
+  localparam int HISTORY_CYCLES = 400;
+
+  typedef struct {
+    realtime     at;
+    logic [15:0] count [COPY_SLOTS];
+  } count_snapshot_t;
+
+  typedef struct {
+    int          hop;
+    logic [10:0] address;
+    logic [15:0] value;
+    realtime     start;
+    realtime     finish;
+    bit          stopped;    // the counting domain's clock is stopped
+    logic [15:0] exact;      // what a stopped domain must read
+    realtime     origin;     // the copy may be as old as this, less COPY_AGE
+    realtime     renewed;    // from here on the copy is renewed while the clock runs
+  } copy_read_t;
+
+  longint          packets_base [PORTS] = '{default: 0};
+  longint          stalls_base [PORTS] = '{default: 0};
+  longint          decisions_base = 0;
+  longint          drops_base = 0;
+  bit              record_counts = 1'b0;
+  count_snapshot_t count_history [$];
+  copy_read_t      copy_reads [$];
+  int              copy_reads_stopped = 0;
+  int              copy_reads_running = 0;
+  int              ring_cycles_since_release = 0;
+
+  function automatic int copy_slot(int hop, logic [10:0] address);
+    return hop == 0 ? int'(address) - 3 : 3 + 2 * hop + int'(address) - 2;
+  endfunction
+
+  // Counts since the last reset of their domain. Within a few microseconds of a core reset
+  // nothing has aged, and with every port enabled no descriptor is late. A core reset clears
+  // the status copy with the counters.
+  function automatic logic [15:0] reference_count(int hop, logic [10:0] address);
+    if (hop == 0)
+      case (address)
+        TOP_LOOKUP_COUNT: return 16'(decisions - decisions_base);
+        TOP_DROP_COUNT: return 16'(drops - drops_base);
+        TOP_STATUS: return core_rst_n ? 16'h0001 : 16'h0000;
+        default: return 16'h0000;
+      endcase
+    if (address == PORT_PACKET_COUNT) return 16'(packets_sent[hop-1] - packets_base[hop-1]);
+    return 16'(stall_cycles[hop-1] - stalls_base[hop-1]);
+  endfunction
+
+  task automatic rebase_port_counts(bit [PORTS-1:0] ports);
+    for (int port = 0; port < PORTS; port++)
+      if (ports[port]) begin
+        packets_base[port] = packets_sent[port];
+        stalls_base[port] = stall_cycles[port];
+      end
+  endtask
+
+  always @(posedge ring_clk) begin
+    ring_cycles_since_release++;
+    if (record_counts) begin
+      count_snapshot_t snapshot;
+      snapshot.at = $realtime;
+      for (int address = 3; address <= 7; address++)
+        snapshot.count[copy_slot(0, 11'(address))] = reference_count(0, 11'(address));
+      for (int hop = 1; hop <= PORTS; hop++) begin
+        snapshot.count[copy_slot(hop, PORT_PACKET_COUNT)] = reference_count(hop, PORT_PACKET_COUNT);
+        snapshot.count[copy_slot(hop, PORT_STALL_COUNT)] = reference_count(hop, PORT_STALL_COUNT);
+      end
+      count_history.push_back(snapshot);
+      if (count_history.size() > HISTORY_CYCLES) void'(count_history.pop_front());
+    end
+  end
+
+  always @(posedge ring_rst_n or posedge core_rst_n) ring_cycles_since_release = 0;
+
+  function automatic logic [15:0] count_at(int hop, logic [10:0] address, realtime at);
+    for (int index = count_history.size() - 1; index >= 0; index--)
+      if (count_history[index].at <= at) return count_history[index].count[copy_slot(hop, address)];
+    fail($sformatf("no reference count of hop %0d address %h as early as %0.1f ns", hop, address, at));
+    return 'x;
+  endfunction
+
+  task automatic read_copy(int hop, logic [10:0] address, bit stopped, realtime origin,
+                           realtime renewed, bit on_edge = 1'b1);
+    copy_read_t item;
+    item.hop = hop;
+    item.address = address;
+    item.stopped = stopped;
+    item.exact = reference_count(hop, address);
+    item.origin = origin;
+    item.renewed = renewed;
+    item.start = $realtime;
+    ring_read(hop, address, item.value, on_edge);
+    item.finish = $realtime;
+    copy_reads.push_back(item);
+  endtask
+
+  // A stopped domain must read exactly its count. A running one may read any value that its
+  // counter had since 10 ring cycles before the copy was last known to be renewed.
+  task automatic check_copy_reads();
+    #(COUNT_SLACK + 1.0);
+    foreach (copy_reads[index]) begin
+      copy_read_t item;
+      logic [15:0] low;
+      logic [15:0] high;
+      realtime from;
+      item = copy_reads[index];
+      if (item.stopped) begin
+        if (item.value !== item.exact)
+          fail($sformatf("ring: hop %0d address %h reads %h at %0.1f ns with its clock stopped, expected %h",
+                         item.hop, item.address, item.value, item.start, item.exact));
+        copy_reads_stopped++;
+      end else begin
+        from = item.start >= item.renewed + COPY_AGE ? item.start : item.origin;
+        low = count_at(item.hop, item.address, from - COPY_AGE - COUNT_SLACK);
+        high = count_at(item.hop, item.address, item.finish + COUNT_SLACK);
+        if ($isunknown(item.value) || 16'(item.value - low) > 16'(high - low))
+          fail($sformatf("ring: hop %0d address %h reads %h at %0.1f ns after a ring reset, expected %h to %h",
+                         item.hop, item.address, item.value, item.start, low, high));
+        copy_reads_running++;
+      end
+    end
+    copy_reads.delete();
+  endtask
+
+  // Both handshakes restart at a fixed ring edge after a release, and each toggle of their
+  // request takes 3 ring cycles. A clock stopped at phases 0, 2 and 4 modulo 6 therefore leaves
+  // the acknowledge in both states over three trials.
+  task automatic wait_handshake_phase(int phase);
+    repeat (12) @(posedge ring_clk);
+    forever begin
+      @(posedge ring_clk);
+      #1;
+      if (ring_cycles_since_release % 6 == phase) break;
+    end
+  endtask
+
+  task automatic random_ring_phase();
+    @(posedge ring_clk);
+    #(0.1 + ($urandom % 4800) * 0.001);
+  endtask
+
+  // Minimum ring reset at a random phase. Returns in the ring cycle before the earliest edge at
+  // which the interface lets a word be taken.
+  task automatic ring_reset_random_phase(output realtime fall, output realtime rise);
+    random_ring_phase();
+    fall = $realtime;
+    pulse_resets(1'b0, '0, 1'b1);
+    rise = $realtime;
+    repeat (2) @(posedge ring_clk);
+    #1;
+  endtask
+
+  task automatic read_port_copies(int first, bit [PORTS-1:0] stopped, realtime origin [PORTS],
+                                  realtime renewed [PORTS], bit at_once);
+    for (int offset = 0; offset < PORTS; offset++) begin
+      int port;
+      port = (first + offset) % PORTS;
+      read_copy(port + 1, PORT_PACKET_COUNT, stopped[port], origin[port], renewed[port],
+                !(at_once && offset == 0));
+      read_copy(port + 1, PORT_STALL_COUNT, stopped[port], origin[port], renewed[port]);
+    end
+  endtask
+
+  task automatic read_top_copies(bit stopped, realtime origin, realtime renewed, bit at_once,
+                                 logic [10:0] last = TOP_STATUS);
+    for (int address = 3; address <= int'(last); address++)
+      read_copy(0, 11'(address), stopped, origin, renewed, !(at_once && address == 3));
+  endtask
+
+  // Traffic on every port, then one port idles and its clock stops before a ring reset.
+  task automatic copies_with_port_stopped(int port, int phase);
+    realtime fall;
+    realtime rise;
+    realtime stop;
+    realtime origin [PORTS];
+    realtime renewed [PORTS];
+    feed_ports('1, 200.0, 4.0, 60, 300, 30);
+    drain();
+    wait_handshake_phase(phase);
+    port_clock_stopped[port] = 1'b1;
+    wait (port_clk[port] === 1'b0);
+    stop = $realtime;
+
+    ring_reset_random_phase(fall, rise);
+    origin = '{default: fall};
+    renewed = '{default: rise};
+    read_port_copies(port, 4'(1 << port), origin, renewed, 1'b1);
+
+    port_clock_stopped[port] = 1'b0;
+    origin[port] = stop;
+    renewed[port] = $realtime;
+    read_port_copies(port, '0, origin, renewed, 1'b0);
+    check_copy_reads();
+  endtask
+
+  // Traffic on every port after a core reset, then the core idles and core_clk stops before a
+  // ring reset. The core reset is released 1 ns after a ring edge, as the handshake phase needs.
+  task automatic copies_with_core_stopped(int phase);
+    realtime fall;
+    realtime rise;
+    realtime stop;
+    @(posedge ring_clk);
+    #1;
+    pulse_resets(1'b1, '0, 1'b0);
+    decisions_base = decisions;
+    drops_base = drops;
+    rebase_port_counts('1);
+    wait_ports_ready();
+
+    feed_ports('1, 200.0, 4.0, 60, 300, 30);
+    drain();
+    wait_handshake_phase(phase);
+    core_clock_stopped = 1'b1;
+    wait (core_clk === 1'b0);
+    stop = $realtime;
+
+    ring_reset_random_phase(fall, rise);
+    read_top_copies(1'b1, fall, rise, 1'b1);
+
+    core_clock_stopped = 1'b0;
+    read_top_copies(1'b0, stop, $realtime, 1'b0);
+    check_copy_reads();
+  endtask
+
+  // A ring reset in mid-traffic with every clock running.
+  task automatic copies_in_traffic(bit top);
+    realtime fall;
+    realtime rise;
+    realtime origin [PORTS];
+    realtime renewed [PORTS];
+    fork
+      feed_ports('1, 900.0, 4.0, 60, 300, 30);
+      begin
+        #150;
+        ring_reset_random_phase(fall, rise);
+        origin = '{default: fall};
+        renewed = '{default: rise};
+        if (top) read_top_copies(1'b0, fall, rise, 1'b1);
+        else read_port_copies(int'($urandom % PORTS), '0, origin, renewed, 1'b1);
+        check_copy_reads();
+      end
+    join
+    drain();
+  endtask
+
+  // A port's own reset clears its copies with its clock stopped. The first read goes out at
+  // once, so hop 1 samples its copy right after the third ring edge of the reset, by which the
+  // copy must read 0. The clock then runs for a whole reset before the release.
+  task automatic copies_cleared_with_port_stopped(int port);
+    realtime released;
+    feed_ports('1, 200.0, 4.0, 60, 300, 30);
+    drain();
+    repeat (12) @(posedge ring_clk);
+    port_clock_stopped[port] = 1'b1;
+    wait (port_clk[port] === 1'b0);
+
+    random_ring_phase();
+    assert_resets(1'b0, 4'(1 << port), 1'b0);
+    rebase_port_counts(4'(1 << port));
+    read_copy(port + 1, PORT_PACKET_COUNT, 1'b1, $realtime, $realtime, 1'b0);
+    read_copy(port + 1, PORT_STALL_COUNT, 1'b1, $realtime, $realtime);
+
+    port_clock_stopped[port] = 1'b0;
+    #(RESET_LENGTH);
+    release_resets(1'b0, 4'(1 << port), 1'b0);
+    released = $realtime;
+    wait_ports_ready();
+    read_copy(port + 1, PORT_PACKET_COUNT, 1'b0, released, released);
+    read_copy(port + 1, PORT_STALL_COUNT, 1'b0, released, released);
+    check_copy_reads();
+  endtask
+
+  // A core reset also clears a port's counters. With that port's clock stopped, only the core
+  // reset's own request reaches the port's ring node.
+  task automatic copies_cleared_by_core_reset_with_port_stopped(int port);
+    realtime released;
+    feed_ports('1, 200.0, 4.0, 60, 300, 30);
+    drain();
+    repeat (12) @(posedge ring_clk);
+    port_clock_stopped[port] = 1'b1;
+    wait (port_clk[port] === 1'b0);
+
+    random_ring_phase();
+    assert_resets(1'b1, '0, 1'b0);
+    decisions_base = decisions;
+    drops_base = drops;
+    rebase_port_counts('1);
+    read_copy(port + 1, PORT_PACKET_COUNT, 1'b1, $realtime, $realtime, 1'b0);
+    read_copy(port + 1, PORT_STALL_COUNT, 1'b1, $realtime, $realtime);
+
+    port_clock_stopped[port] = 1'b0;
+    #(RESET_LENGTH);
+    release_resets(1'b1, '0, 1'b0);
+    released = $realtime;
+    wait_ports_ready();
+    read_copy(port + 1, PORT_PACKET_COUNT, 1'b0, released, released);
+    read_copy(port + 1, PORT_STALL_COUNT, 1'b0, released, released);
+    check_copy_reads();
+  endtask
+
+  // The same for the core, whose reset clears the top's counters and status. Hop 0 is one
+  // ring cycle nearer, so its first read goes out one cycle later.
+  task automatic copies_cleared_with_core_stopped();
+    realtime released;
+    feed_ports('1, 200.0, 4.0, 60, 300, 30);
+    drain();
+    repeat (12) @(posedge ring_clk);
+    core_clock_stopped = 1'b1;
+    wait (core_clk === 1'b0);
+
+    random_ring_phase();
+    assert_resets(1'b1, '0, 1'b0);
+    decisions_base = decisions;
+    drops_base = drops;
+    rebase_port_counts('1);
+    @(posedge ring_clk);
+    #1;
+    read_top_copies(1'b1, $realtime, $realtime, 1'b1);
+
+    core_clock_stopped = 1'b0;
+    #(RESET_LENGTH);
+    release_resets(1'b1, '0, 1'b0);
+    released = $realtime;
+    wait_ports_ready();
+    read_top_copies(1'b0, released, released, 1'b0, TOP_AGED_COUNT);
+    check_copy_reads();
+  endtask
+
   // TESTS
   task automatic test_workload();
     realtime paced_ns;
@@ -1364,11 +1707,11 @@
 
     // counters
     #300;
-    ring_check(0, TOP_LOOKUP_COUNT, 16'(decisions));
-    ring_check(0, TOP_DROP_COUNT, 16'(drops));
+    ring_check(0, TOP_LOOKUP_COUNT, 16'(decisions - decisions_base));
+    ring_check(0, TOP_DROP_COUNT, 16'(drops - drops_base));
     for (int port = 0; port < PORTS; port++) begin
-      ring_check(port + 1, PORT_PACKET_COUNT, 16'(packets_sent[port]));
-      ring_check(port + 1, PORT_STALL_COUNT, 16'(stall_cycles[port]));
+      ring_check(port + 1, PORT_PACKET_COUNT, 16'(packets_sent[port] - packets_base[port]));
+      ring_check(port + 1, PORT_STALL_COUNT, 16'(stall_cycles[port] - stalls_base[port]));
     end
     check_idle_status();
 
@@ -1399,6 +1742,26 @@
     check_port_counters();
   endtask
 
+  // Each port's clock stops in turn, then core_clk, at three handshake phases each. Last, each
+  // domain's own reset arrives while its clock is stopped.
+  task automatic test_ring_reset_counters();
+    record_counts = 1'b1;
+    for (int round = 0; round < 3; round++) begin
+      for (int port = 0; port < PORTS; port++) copies_with_port_stopped(port, 2 * round);
+      copies_in_traffic(1'b0);
+    end
+    for (int round = 0; round < 3; round++) begin
+      copies_with_core_stopped(2 * round);
+      copies_in_traffic(1'b1);
+    end
+    for (int port = 0; port < PORTS; port++) copies_cleared_with_port_stopped(port);
+    copies_cleared_with_core_stopped();
+    copies_cleared_by_core_reset_with_port_stopped(0);
+    record_counts = 1'b0;
+    $display("counter copies: %0d reads with the clock stopped, %0d with it running",
+             copy_reads_stopped, copy_reads_running);
+  endtask
+
   // MAIN
   initial begin
     crc_setup();
@@ -1423,8 +1786,12 @@
         "core_reset": test_core_reset();
         "resets": test_resets();
         "stalls": test_stalls();
-        "ring": test_ring();
+        "ring": begin
+          test_ring_reset_counters();
+          test_ring();
+        end
         "random": test_random();
+        "ring_reset_counters": test_ring_reset_counters();
       endcase
 
     drain();
diff -ruN a/tests/xcheck/dedup_xcheck_tb.sv b/tests/xcheck/dedup_xcheck_tb.sv
--- a/tests/xcheck/dedup_xcheck_tb.sv
+++ b/tests/xcheck/dedup_xcheck_tb.sv
@@ -8,12 +8,16 @@
   logic ring_clk = 1'b0;
   logic [3:0] port_clk = 4'b0;
 
+  // +unclocked_port=N keeps that port's clock low from time 0, through its reset and after it.
+  int unclocked_port = -1;
+  initial void'($value$plusargs("unclocked_port=%d", unclocked_port));
+
   always #0.33895 core_clk = ~core_clk;
   always #2.5 ring_clk = ~ring_clk;
-  always #0.555 port_clk[0] = ~port_clk[0];
-  always #0.5551 port_clk[1] = ~port_clk[1];
-  always #0.5549 port_clk[2] = ~port_clk[2];
-  always #0.5552 port_clk[3] = ~port_clk[3];
+  always #0.555 if (unclocked_port != 0) port_clk[0] = ~port_clk[0];
+  always #0.5551 if (unclocked_port != 1) port_clk[1] = ~port_clk[1];
+  always #0.5549 if (unclocked_port != 2) port_clk[2] = ~port_clk[2];
+  always #0.5552 if (unclocked_port != 3) port_clk[3] = ~port_clk[3];
 
   // RESETS
   logic core_rst_n = 1'b0;
@@ -82,10 +86,12 @@
   logic checking = 1'b0;
   int unknown_count = 0;
   int decisions = 0;
+  logic [3:0] clocked_ports = 4'hf;
 
+  // The in_ready of a port without a clock comes from a register that never loads, and no MAC samples it.
   always @(posedge core_clk) begin
     if (checking) begin
-      if ($isunknown({in_ready, dec_valid})) begin
+      if ($isunknown({in_ready & clocked_ports, dec_valid})) begin
         unknown_count++;
         $display("XCHECK unknown control output at %0t ns: in_ready=%b dec_valid=%b", $realtime, in_ready, dec_valid);
       end
@@ -104,8 +110,58 @@
       unknown_count++;
       $display("XCHECK unknown ring_out_valid at %0t ns", $realtime);
     end
+    if (checking && ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
+      unknown_count++;
+      $display("XCHECK unknown ring_out_data %h at %0.1f ns", ring_out_data, $realtime);
+    end
   end
 
+  // RING READS
+  logic [15:0] ring_answer [$];
+  int ring_failures = 0;
+
+  always @(posedge ring_clk) if (ring_out_valid === 1'b1) ring_answer.push_back(ring_out_data);
+
+  task automatic ring_read(input int hop, input logic [10:0] address, output logic [15:0] value);
+    int waited;
+    ring_answer.delete();
+    @(posedge ring_clk);
+    ring_in_valid <= 1'b1;
+    ring_in_data <= {2'b10, 3'(hop), address};
+    @(posedge ring_clk);
+    ring_in_data <= 16'h0000;
+    @(posedge ring_clk);
+    ring_in_valid <= 1'b0;
+    ring_in_data <= 16'hxxxx;
+    waited = 0;
+    while (ring_answer.size() < 2 && waited < 50) begin
+      @(posedge ring_clk);
+      waited++;
+    end
+    value = 'x;
+    if (ring_answer.size() < 2 || ring_answer[0] !== {2'b11, 3'd0, address}) begin
+      ring_failures++;
+      $display("XCHECK no answer to the read of hop %0d address %h", hop, address);
+    end else begin
+      value = ring_answer[1];
+    end
+  endtask
+
+  // Counters of every port, then the top's counters and status. Ports in zero_ports must read 0.
+  task automatic read_counters(input logic [3:0] zero_ports);
+    logic [15:0] value;
+    for (int port = 0; port < 4; port++) begin
+      for (int address = 2; address <= 3; address++) begin
+        ring_read(port + 1, 11'(address), value);
+        if (zero_ports[port] && value !== 16'h0000) begin
+          ring_failures++;
+          $display("XCHECK port %0d reads %h at address %h, expected 0", port, value, 11'(address));
+        end
+      end
+    end
+    for (int address = 3; address <= 7; address++) ring_read(0, 11'(address), value);
+  endtask
+
   // ONE PACKET PER PORT
   task automatic send_packet(input int port, input logic [7:0] fill);
     @(posedge port_clk[port]);
@@ -137,28 +193,33 @@
     in_sop = 'x;
     in_eop = 'x;
 
+    if (unclocked_port >= 0) clocked_ports[unclocked_port] = 1'b0;
+
     #60;
     core_rst_n = 1'b1;
     ring_rst_n = 1'b1;
     port_rst_n = 4'hf;
     #20;
     checking = 1'b1;
+    read_counters(4'hf);
 
     #200;
     fork
-      send_packet(0, 8'h11);
-      send_packet(1, 8'h11);
-      send_packet(2, 8'h22);
-      send_packet(3, 8'h33);
+      if (clocked_ports[0]) send_packet(0, 8'h11);
+      if (clocked_ports[1]) send_packet(1, 8'h11);
+      if (clocked_ports[2]) send_packet(2, 8'h22);
+      if (clocked_ports[3]) send_packet(3, 8'h33);
     join
     #300;
+    read_counters(~clocked_ports);
 
-    if (unknown_count != 0 || decisions != 4) begin
-      $display("XCHECK FAIL: %0d unknown values, %0d of 4 decisions", unknown_count, decisions);
+    if (unknown_count != 0 || ring_failures != 0 || decisions != $countones(clocked_ports)) begin
+      $display("XCHECK FAIL: %0d unknown values, %0d failed ring reads, %0d of %0d decisions", unknown_count,
+               ring_failures, decisions, $countones(clocked_ports));
       $error("control outputs unknown after reset");
     end
     else begin
-      $display("XCHECK PASS: no control output unknown after reset, 4 decisions known");
+      $display("XCHECK PASS: no control output unknown after reset, %0d decisions known", decisions);
     end
     $finish;
   end
