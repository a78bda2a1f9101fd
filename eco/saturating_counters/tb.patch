diff -ruN a/tb/dedup_tb.sv b/tb/dedup_tb.sv
--- a/tb/dedup_tb.sv
+++ b/tb/dedup_tb.sv
@@ -280,7 +280,10 @@
       in_timestamp[port] <= next_time;
 
       // handshake
-      if (in_valid[port] && !in_ready[port]) stall_cycles[port]++;
+      if (in_valid[port] && !in_ready[port]) begin
+        stall_cycles[port]++;
+        note_count(port, stall_cycles[port] - stalls_base[port]);
+      end
       load = 1'b0;
       if (port_in_reset[port]) begin
         driver_active[port] = 1'b0;
@@ -555,7 +558,14 @@
                        planned.drop, planned.signature));
     end
     decisions++;
-    if (dec_drop) drops++;
+    if (dec_drop) begin
+      drops++;
+      note_count(DROP_RECORD, drops - drops_base);
+    end
+    if (lagging_ports[port]) begin
+      late_decisions++;
+      note_count(LATE_RECORD, late_decisions - late_base);
+    end
     decision_cycle[port] = core_cycles;
   endtask
 
@@ -965,7 +975,7 @@
     #300;
     for (int port = 0; port < PORTS; port++) begin
       ring_check(port + 1, PORT_PACKET_COUNT, 16'(packets_sent[port] - packets_base[port]));
-      ring_check(port + 1, PORT_STALL_COUNT, 16'(stall_cycles[port] - stalls_base[port]));
+      ring_check(port + 1, PORT_STALL_COUNT, saturated(stall_cycles[port] - stalls_base[port]));
     end
   endtask
 
@@ -1035,9 +1045,9 @@
     // with every port disabled, now still follows the watermarks and the sweeps go on
     ring_write(0, TOP_PORT_ENABLE, 16'h0000);
     #6000;
-    ring_check(0, TOP_AGED_COUNT, 16'(occupied_ways()));
+    ring_check(0, TOP_AGED_COUNT, saturated(occupied_ways()));
     #2000;
-    ring_check(0, TOP_AGED_COUNT, 16'(occupied_ways()));
+    ring_check(0, TOP_AGED_COUNT, saturated(occupied_ways()));
     ring_write(0, TOP_PORT_ENABLE, 16'h000F);
     settle_configuration();
   endtask
@@ -1090,12 +1100,12 @@
     if (hop == 0)
       case (address)
         TOP_LOOKUP_COUNT: return 16'(decisions - decisions_base);
-        TOP_DROP_COUNT: return 16'(drops - drops_base);
+        TOP_DROP_COUNT: return saturated(drops - drops_base);
         TOP_STATUS: return core_rst_n ? 16'h0001 : 16'h0000;
         default: return 16'h0000;
       endcase
     if (address == PORT_PACKET_COUNT) return 16'(packets_sent[hop-1] - packets_base[hop-1]);
-    return 16'(stall_cycles[hop-1] - stalls_base[hop-1]);
+    return saturated(stall_cycles[hop-1] - stalls_base[hop-1]);
   endfunction
 
   task automatic rebase_port_counts(bit [PORTS-1:0] ports);
@@ -1378,6 +1388,333 @@
     check_copy_reads();
   endtask
 
+  // SATURATING COUNTERS
+  // STALL_COUNT, DROP_COUNT, LATE_COUNT and AGED_COUNT hold at 0xFFFF. The saturation test takes
+  // each of them there by traffic alone: bulk traffic brings a count close to 0xFFFF, and single
+  // events then bring it to the value that a case starts from.
+  localparam longint COUNT_LIMIT = 64'hFFFF;
+  localparam int     DROP_RECORD = PORTS;
+  localparam int     LATE_RECORD = PORTS + 1;
+  localparam int     STEP_BATCH = 200;
+  localparam int     AGING_BATCH = 3072;
+  localparam int     BURST_LEAD = 64;             // events of a burst before the count reaches 0xFFFE
+  // Far more than the merge can lag behind a port's time of day, so that every descriptor of a
+  // lagging port is late, and far less than the window.
+  localparam logic [47:0] LATE_LAG = 48'd2000;
+
+  longint         late_decisions = 0;
+  longint         late_base = 0;
+  bit [PORTS-1:0] lagging_ports = '0;             // disabled, with a time of day behind the others
+  longint         aged_ways = 0;                  // cleared since the core reset, from the model
+  realtime        limit_time [PORTS + 2][2];
+  packet_t        aging_set [$];
+  logic [63:0]    aging_signatures [$];
+
+  function automatic logic [15:0] saturated(longint count);
+    return count >= COUNT_LIMIT ? 16'hFFFF : 16'(count);
+  endfunction
+
+  // When the events came that took a count from 0xFFFE to 0xFFFF and past it.
+  function automatic void note_count(int record, longint count);
+    if (count == COUNT_LIMIT) limit_time[record][0] = $realtime;
+    if (count == COUNT_LIMIT + 1) limit_time[record][1] = $realtime;
+  endfunction
+
+  // Drops and late descriptors are timed by their decisions. With dec_ready high and no backlog in
+  // the decision queue, decisions in consecutive cycles come from lookups in consecutive cycles.
+  function automatic void check_in_a_row(int record, string name, realtime period);
+    if (limit_time[record][0] < 0.0 || limit_time[record][1] < 0.0)
+      fail($sformatf("%s: the bench saw no two events from 0xFFFE", name));
+    else if (limit_time[record][1] - limit_time[record][0] > 1.5 * period)
+      fail($sformatf("%s: the two events from 0xFFFE came %0.3f ns apart, not in consecutive cycles",
+                     name, limit_time[record][1] - limit_time[record][0]));
+  endfunction
+
+  // Signature of a single-beat packet under the default MASK_CTRL.
+  function automatic logic [63:0] packet_signature(packet_t packet);
+    logic [1023:0] beat;
+    beat = mask_beat(make_beat(packet, 0), 0, packet.l3_offset, packet.l4_offset, packet.kind, 4'hF,
+                     1'b1, BEAT_BYTES - packet.length);
+    return crc_beat('1, beat) ^ 64'(16'(packet.length));
+  endfunction
+
+  function automatic packet_t fresh_packet();
+    return shape_packet({$urandom, $urandom}, 64);
+  endfunction
+
+  // Long enough for every entry to reach the window and for a sweep of the ager.
+  task automatic wait_aged();
+    #(64.0 * (model_window + 2) + 1500.0);
+  endtask
+
+  // A core reset with every port idle. A port that starts or stops lagging has its time of day
+  // moved while its port side is in reset, so that no watermark sees time go back.
+  task automatic saturation_core_reset(bit [PORTS-1:0] lagging);
+    drain();
+    assert_resets(1'b1, '0, 1'b0);
+    for (int port = 0; port < PORTS; port++)
+      if (lagging[port] != lagging_ports[port])
+        set_live_time(port, lagging[port] ? live_time(0) - LATE_LAG : live_time(0), 1);
+    lagging_ports = lagging;
+    #(RESET_LENGTH);
+    release_resets(1'b1, '0, 1'b0);
+    wait_ports_ready();
+    decisions_base = decisions;
+    drops_base = drops;
+    late_base = late_decisions;
+    aged_ways = 0;
+    rebase_port_counts('1);
+    foreach (limit_time[record]) limit_time[record] = '{-1.0, -1.0};
+  endtask
+
+  // Every counter against the bench's own count, which is 0 just after a core reset. AGED_COUNT is
+  // known only once every entry has aged.
+  task automatic check_counts(bit aged_known);
+    logic [15:0] expected [4 + 2 * PORTS];
+    #300;
+    expected[0] = 16'(decisions - decisions_base);
+    expected[1] = saturated(drops - drops_base);
+    expected[2] = saturated(late_decisions - late_base);
+    expected[3] = saturated(aged_ways);
+    for (int port = 0; port < PORTS; port++) begin
+      expected[4 + 2 * port] = 16'(packets_sent[port] - packets_base[port]);
+      expected[5 + 2 * port] = saturated(stall_cycles[port] - stalls_base[port]);
+    end
+    for (int index = 0; index < 4 + 2 * PORTS; index++)
+      if (index != 3 || aged_known)
+        ring_check(index < 4 ? 0 : (index - 4) / 2 + 1,
+                   index < 4 ? TOP_LOOKUP_COUNT + 11'(index) : PORT_PACKET_COUNT + 11'(index % 2),
+                   expected[index]);
+  endtask
+
+  // Packets of new content dealt to the ports in turn, each a lookup that forwards.
+  task automatic send_fresh(longint count, bit [PORTS-1:0] ports);
+    int port;
+    port = 0;
+    for (longint index = 0; index < count; index++) begin
+      while (!ports[port]) port = (port + 1) % PORTS;
+      port_queue[port].push_back(fresh_packet());
+      port = (port + 1) % PORTS;
+    end
+    drain();
+  endtask
+
+  // New contents on port 0, then their copies dealt to copy_ports. Each copy drops, unless a full
+  // bucket has evicted its entry meanwhile.
+  task automatic send_copied(longint count, bit [PORTS-1:0] copy_ports);
+    longint unsigned contents [$];
+    int port;
+    for (int round = 0; round < 2; round++) begin
+      port = 0;
+      for (longint index = 0; index < count; index++) begin
+        if (round == 0) begin
+          contents.push_back({$urandom, $urandom});
+        end else begin
+          while (!copy_ports[port]) port = (port + 1) % PORTS;
+        end
+        port_queue[port].push_back(shape_packet(contents[index], 64));
+        if (round == 1) port = (port + 1) % PORTS;
+      end
+      drain();
+    end
+  endtask
+
+  task automatic feed_and_drain(bit [PORTS-1:0] ports, int copy_percent);
+    feed_ports(ports, 1000.0, 0.0, 60, 64, copy_percent);
+    drain();
+  endtask
+
+  // Every port offers packets back to back while dec_ready stays low. Once the queues are full
+  // each port stalls in every cycle, so its count passes 0xFFFE with stalls in a row. Port 0's own
+  // reset then clears its saturated count.
+  task automatic saturate_stall_counts();
+    longint fewest;
+    ready_mode = READY_LOW;
+    do begin
+      feed_ports('1, 5000.0, 0.0, 60, 64, 0);
+      fewest = COUNT_LIMIT * 2;
+      for (int port = 0; port < PORTS; port++)
+        if (stall_cycles[port] - stalls_base[port] < fewest)
+          fewest = stall_cycles[port] - stalls_base[port];
+    end while (fewest < COUNT_LIMIT + 1000);
+    for (int port = 0; port < PORTS; port++) begin
+      ring_check(port + 1, PORT_STALL_COUNT, 16'hFFFF);
+      check_in_a_row(port, $sformatf("port %0d STALL_COUNT", port), port_period[port]);
+    end
+    ready_mode = READY_HIGH;
+    drain();
+    check_counts(1'b0);
+    $display("saturation: STALL_COUNT 0xFFFF on every port by traffic, at least %0d stalled cycles each",
+             fewest);
+
+    // port reset while saturated
+    pulse_resets(1'b0, 4'b0001, 1'b0);
+    wait_ports_ready();
+    rebase_port_counts(4'b0001);
+    check_counts(1'b0);
+    $display("saturation: STALL_COUNT of port 0 cleared from 0xFFFF by its port reset");
+  endtask
+
+  // Copies on every port take LOOKUP_COUNT to 0xFFFF, and one lookup more wraps it to 0. The
+  // copies go on until DROP_COUNT is close to 0xFFFE, and single drops bring it to BURST_LEAD below.
+  // Once the table has aged, a burst of copies on ports 1 and 2 drops on through 0xFFFE. The two
+  // ports offer more than one descriptor per core cycle, so the merge issues in every cycle.
+  task automatic saturate_drop_count();
+    // LOOKUP_COUNT through 0xFFFF
+    while (decisions - decisions_base < COUNT_LIMIT - 4000) feed_and_drain('1, 90);
+    for (int step = 0; step < 2; step++) begin
+      send_fresh(step == 0 ? longint'(16'(16'hFFFF - 16'(decisions - decisions_base))) : 1, '1);
+      check_counts(1'b0);
+    end
+    $display("saturation: LOOKUP_COUNT wraps from 0xFFFF to 0x0000 after %0d lookups",
+             decisions - decisions_base);
+
+    // DROP_COUNT to BURST_LEAD below 0xFFFE
+    while (drops - drops_base < COUNT_LIMIT - 1 - BURST_LEAD - 4000) feed_and_drain('1, 90);
+    while (drops - drops_base < COUNT_LIMIT - 1 - BURST_LEAD) begin
+      longint missing;
+      missing = COUNT_LIMIT - 1 - BURST_LEAD - (drops - drops_base);
+      send_copied(missing < STEP_BATCH ? missing : STEP_BATCH, 4'b0010);
+    end
+    check_counts(1'b0);
+
+    // burst through 0xFFFE, then further drops
+    wait_aged();
+    send_copied(4 * BURST_LEAD, 4'b0110);
+    check_in_a_row(DROP_RECORD, "DROP_COUNT", 2.0 * core_half_period);
+    check_counts(1'b0);
+    repeat (2) feed_and_drain('1, 90);
+    check_counts(1'b0);
+    $display("saturation: DROP_COUNT 0xFFFF by traffic after %0d drops, two in a row from 0xFFFE",
+             drops - drops_base);
+  endtask
+
+  // Ports 2 and 3 are disabled and their time of day runs LATE_LAG behind the others, so every
+  // one of their descriptors is late. Port 3 alone brings LATE_COUNT to BURST_LEAD below 0xFFFE,
+  // and a burst on both, more than one descriptor per core cycle, goes on through 0xFFFE. Port 3's
+  // packets also take its PACKET_COUNT past 0xFFFF.
+  task automatic saturate_late_count();
+    while (late_decisions - late_base < COUNT_LIMIT - 1 - BURST_LEAD - 4000)
+      feed_and_drain(4'b1000, 0);
+    for (int step = 0; step < 2; step++) begin
+      if (step == 0) send_fresh(COUNT_LIMIT - 1 - BURST_LEAD - (late_decisions - late_base), 4'b1000);
+      else send_fresh(4 * BURST_LEAD, 4'b1100);
+      check_counts(1'b0);
+    end
+    check_in_a_row(LATE_RECORD, "LATE_COUNT", 2.0 * core_half_period);
+
+    // further late descriptors
+    feed_and_drain(4'b1000, 0);
+    check_counts(1'b0);
+    $display("saturation: LATE_COUNT 0xFFFF by traffic after %0d late descriptors, two in a row from 0xFFFE",
+             late_decisions - late_base);
+    $display("saturation: PACKET_COUNT of port 3 wraps past 0xFFFF, %0d packets in all",
+             packets_sent[3] - packets_base[3]);
+  endtask
+
+  // AGING SETS
+  // A set of new signatures is looked up and then left to age. Its entries are all younger than
+  // the window until its last lookup, so the model's table holds exactly the ways that the ager
+  // later clears, and the count grows by the ways that the set occupies.
+  task automatic pick_random_set(int count);
+    aging_set.delete();
+    repeat (count) aging_set.push_back(fresh_packet());
+  endtask
+
+  // No bucket gets more than four, so each packet of the set takes a way.
+  task automatic pick_spread_set(int count);
+    int taken [1024];
+    foreach (taken[bucket]) taken[bucket] = 0;
+    aging_set.delete();
+    while (aging_set.size() < count) begin
+      packet_t packet;
+      int bucket;
+      packet = fresh_packet();
+      bucket = int'(packet_signature(packet) & 64'h3FF);
+      if (taken[bucket] < 4) begin
+        taken[bucket]++;
+        aging_set.push_back(packet);
+      end
+    end
+  endtask
+
+  // Four signatures of one bucket, which the ager clears in a single visit, or one in each of two
+  // neighbouring buckets, which it visits in consecutive cycles.
+  task automatic pick_bucket_set(bit neighbours);
+    logic [63:0] signature;
+    int first;
+    aging_set.delete();
+    aging_signatures.delete();
+    while (aging_set.size() < (neighbours ? 2 : 4)) begin
+      packet_t packet;
+      packet = fresh_packet();
+      signature = packet_signature(packet);
+      if (aging_set.size() == 0) first = int'(signature & 64'h3FF);
+      if (first < 1023 && int'(signature & 64'h3FF) == first + (neighbours ? aging_set.size() : 0)) begin
+        aging_set.push_back(packet);
+        aging_signatures.push_back(signature);
+      end
+    end
+  endtask
+
+  function automatic longint model_units(logic [63:0] signature);
+    int bucket;
+    bucket = int'(signature[9:0]);
+    for (int way = 0; way < 4; way++)
+      if (table_mask[bucket][way] != 0 && table_tag[bucket][way] == signature[53:10])
+        return table_units[bucket][way];
+    return -1;
+  endfunction
+
+  // A bucket set goes out on port 0 early in one 64 ns unit, so that its entries share their
+  // first-seen time and reach the window together.
+  task automatic age_set(bit one_unit);
+    realtime start;
+    if (one_unit) while (live_time(0) % 64 > 8) #1;
+    start = $realtime;
+    foreach (aging_set[index]) port_queue[one_unit ? 0 : index % PORTS].push_back(aging_set[index]);
+    drain();
+    if ($realtime - start > 64.0 * (model_window - 8))
+      fail($sformatf("aging set of %0d took %0.1f ns, too close to the window", aging_set.size(),
+                     $realtime - start));
+    if (one_unit)
+      foreach (aging_signatures[index])
+        if (model_units(aging_signatures[index]) != model_units(aging_signatures[0]))
+          fail("aging set: the entries of a bucket set differ in first-seen time");
+    wait_aged();
+    aged_ways += occupied_ways();
+    table_clear();
+    check_counts(1'b1);
+  endtask
+
+  // Sets of new signatures take AGED_COUNT to start. A bucket set then clears four ways at once, or
+  // one way in each of two cycles in a row, and one more set follows.
+  task automatic saturate_aged_count(logic [15:0] start, bit neighbours);
+    int phase;
+    string clearing;
+    string start_text;
+    phase = 0;
+    while (phase < 3) begin
+      case (phase)
+        0: begin
+          if (aged_ways + AGING_BATCH < longint'(start)) pick_random_set(AGING_BATCH);
+          else pick_spread_set(int'(longint'(start) - aged_ways));
+        end
+        1: pick_bucket_set(neighbours);
+        default: pick_random_set(AGING_BATCH);
+      endcase
+      age_set(phase == 1);
+      if (phase == 0 && aged_ways > longint'(start))
+        fail($sformatf("aging sets: %0d ways aged, past the start of %0d", aged_ways, start));
+      if (phase > 0 || aged_ways == longint'(start)) phase++;
+    end
+    if (neighbours) clearing = "one way cleared in each of two cycles in a row";
+    else clearing = "four ways cleared at once";
+    start_text = $sformatf("%h", start);
+    $display("saturation: AGED_COUNT 0xFFFF by traffic from 0x%s with %s, %0d ways aged in all",
+             start_text.toupper(), clearing, aged_ways);
+  endtask
+
   // TESTS
   task automatic test_workload();
     realtime paced_ns;
@@ -1708,10 +2045,10 @@
     // counters
     #300;
     ring_check(0, TOP_LOOKUP_COUNT, 16'(decisions - decisions_base));
-    ring_check(0, TOP_DROP_COUNT, 16'(drops - drops_base));
+    ring_check(0, TOP_DROP_COUNT, saturated(drops - drops_base));
     for (int port = 0; port < PORTS; port++) begin
       ring_check(port + 1, PORT_PACKET_COUNT, 16'(packets_sent[port] - packets_base[port]));
-      ring_check(port + 1, PORT_STALL_COUNT, 16'(stall_cycles[port] - stalls_base[port]));
+      ring_check(port + 1, PORT_STALL_COUNT, saturated(stall_cycles[port] - stalls_base[port]));
     end
     check_idle_status();
 
@@ -1762,6 +2099,32 @@
              copy_reads_stopped, copy_reads_running);
   endtask
 
+  // Each saturating counter is taken to 0xFFFF by traffic, held there by further events and
+  // cleared by a core reset. +saturate=NAME runs one part alone (stall, drop, late or aged).
+  task automatic test_saturation();
+    string parts [6] = '{"stall", "drop", "late", "aged", "aged", "aged"};
+    string counters [6] = '{"STALL_COUNT", "DROP_COUNT", "LATE_COUNT", "AGED_COUNT", "AGED_COUNT",
+                            "AGED_COUNT"};
+    string selected;
+    selected = "";
+    void'($value$plusargs("saturate=%s", selected));
+    for (int part = 0; part < 6; part++) begin
+      if (selected != "" && selected != parts[part]) continue;
+      ring_write(0, TOP_PORT_ENABLE, part == 2 ? 16'h0003 : 16'h000F);
+      saturation_core_reset(part == 2 ? 4'b1100 : 4'b0000);
+      case (part)
+        0: saturate_stall_counts();
+        1: saturate_drop_count();
+        2: saturate_late_count();
+        default: saturate_aged_count(part == 3 ? 16'hFFFB : part == 4 ? 16'hFFFC : 16'hFFFE, part == 5);
+      endcase
+      saturation_core_reset('0);
+      check_counts(1'b1);
+      $display("saturation: %s cleared from 0xFFFF by the core reset", counters[part]);
+    end
+    ring_write(0, TOP_PORT_ENABLE, 16'h000F);
+  endtask
+
   // MAIN
   initial begin
     crc_setup();
@@ -1769,6 +2132,7 @@
     void'($value$plusargs("test=%s", test_name));
     if ($value$plusargs("case=%s", case_name)) test_name = {"case ", case_name};
     if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
+    if (test_name == "saturation") watchdog_ns = 3000000.0;   // about a millisecond of traffic
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
     void'($value$plusargs("trace_bucket=%d", trace_bucket));
     trace_ring = $test$plusargs("trace_ring");
@@ -1792,6 +2156,7 @@
         end
         "random": test_random();
         "ring_reset_counters": test_ring_reset_counters();
+        "saturation": test_saturation();
       endcase
 
     drain();
