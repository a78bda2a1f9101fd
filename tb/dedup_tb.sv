`timescale 1ns/1ps

module dedup_tb;
  import dedup_tb_pkg::*;

  localparam int PORTS = 4;
  localparam realtime PORT_PERIOD = 1.110;
  localparam realtime RING_HALF_PERIOD = 2.5;
  localparam realtime RESET_LENGTH = 40.0;
  localparam int CASE_WORDS = 1 << 18;
  // Hits this close below the window may be missed because the ager compares with the merge
  // frontier, which can be slightly ahead of the packet, so either decision is accepted.
  localparam int WINDOW_MARGIN = 3;
  // The watermark reaches the watchdog through a handshake whose phase varies by a few cycles.
  localparam int WATCHDOG_TOLERANCE = 12;

  // CLOCKS AND RESETS
  realtime core_half_period = 0.33895;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [PORTS-1:0] port_clk = '0;
  bit [PORTS-1:0] port_clock_stopped = '0;
  realtime port_period [PORTS] = '{default: PORT_PERIOD};   // a MAC may run slower than 900 MHz
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [PORTS-1:0] port_rst_n = '0;

  // DUT SIGNALS
  logic [PORTS-1:0] in_valid;
  logic [PORTS-1:0] in_ready;
  logic [1023:0]    in_data [PORTS];
  logic [PORTS-1:0] in_sop;
  logic [PORTS-1:0] in_eop;
  logic [6:0]       in_empty [PORTS];
  logic [47:0]      in_timestamp [PORTS];
  logic [6:0]       in_l3_offset [PORTS];
  logic [6:0]       in_l4_offset [PORTS];
  logic [3:0]       in_hdr_kind [PORTS];
  logic             dec_valid;
  logic             dec_ready = 1'b0;
  logic [1:0]       dec_port;
  logic [15:0]      dec_handle;
  logic             dec_drop;
  logic [63:0]      dec_signature;
  logic             ring_in_valid = 1'b0;
  logic [15:0]      ring_in_data = '0;
  logic             ring_out_valid;
  logic [15:0]      ring_out_data;
  logic             scan_en = 1'b0;
  logic [73:0]      scan_in = '0;
  logic [73:0]      scan_out;

  dedup_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .port0_clk         (port_clk[0]),
    .port0_rst_n       (port_rst_n[0]),
    .port0_in_valid    (in_valid[0]),
    .port0_in_ready    (in_ready[0]),
    .port0_in_data     (in_data[0]),
    .port0_in_sop      (in_sop[0]),
    .port0_in_eop      (in_eop[0]),
    .port0_in_empty    (in_empty[0]),
    .port0_in_timestamp(in_timestamp[0]),
    .port0_in_l3_offset(in_l3_offset[0]),
    .port0_in_l4_offset(in_l4_offset[0]),
    .port0_in_hdr_kind (in_hdr_kind[0]),
    .port1_clk         (port_clk[1]),
    .port1_rst_n       (port_rst_n[1]),
    .port1_in_valid    (in_valid[1]),
    .port1_in_ready    (in_ready[1]),
    .port1_in_data     (in_data[1]),
    .port1_in_sop      (in_sop[1]),
    .port1_in_eop      (in_eop[1]),
    .port1_in_empty    (in_empty[1]),
    .port1_in_timestamp(in_timestamp[1]),
    .port1_in_l3_offset(in_l3_offset[1]),
    .port1_in_l4_offset(in_l4_offset[1]),
    .port1_in_hdr_kind (in_hdr_kind[1]),
    .port2_clk         (port_clk[2]),
    .port2_rst_n       (port_rst_n[2]),
    .port2_in_valid    (in_valid[2]),
    .port2_in_ready    (in_ready[2]),
    .port2_in_data     (in_data[2]),
    .port2_in_sop      (in_sop[2]),
    .port2_in_eop      (in_eop[2]),
    .port2_in_empty    (in_empty[2]),
    .port2_in_timestamp(in_timestamp[2]),
    .port2_in_l3_offset(in_l3_offset[2]),
    .port2_in_l4_offset(in_l4_offset[2]),
    .port2_in_hdr_kind (in_hdr_kind[2]),
    .port3_clk         (port_clk[3]),
    .port3_rst_n       (port_rst_n[3]),
    .port3_in_valid    (in_valid[3]),
    .port3_in_ready    (in_ready[3]),
    .port3_in_data     (in_data[3]),
    .port3_in_sop      (in_sop[3]),
    .port3_in_eop      (in_eop[3]),
    .port3_in_empty    (in_empty[3]),
    .port3_in_timestamp(in_timestamp[3]),
    .port3_in_l3_offset(in_l3_offset[3]),
    .port3_in_l4_offset(in_l4_offset[3]),
    .port3_in_hdr_kind (in_hdr_kind[3]),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_port          (dec_port),
    .dec_handle        (dec_handle),
    .dec_drop          (dec_drop),
    .dec_signature     (dec_signature),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // FAILURE AND WATCHDOG
  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  realtime watchdog_ns = 60000.0;

  bit failed = 1'b0;

  // The process that fails runs on to the end of its time step, so the pass line checks the flag.
  function automatic void fail(string reason);
    if (!failed) $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
    failed = 1'b1;
    $finish;
  endfunction

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns in test %s", watchdog_ns, test_name));
  end

  // CLOCK GENERATION
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_half_period = period / 2.0;
    #0.11;
    forever #(core_half_period) core_clk = ~core_clk;
  end

  initial forever #(RING_HALF_PERIOD) ring_clk = ~ring_clk;

  // Port clocks share the nominal period and differ in phase, so every port-to-core phase occurs.
  for (genvar port = 0; port < PORTS; port++) begin : g_port_clock
    initial begin
      #(0.05 + 0.237 * port);
      forever begin
        #(port_period[port] / 2.0);
        if (!(port_clock_stopped[port] && !port_clk[port])) port_clk[port] = ~port_clk[port];
      end
    end
  end

  // CONFIGURATION SEEN BY THE SCOREBOARD
  logic [3:0]  model_mask_ctrl [PORTS] = '{default: 4'hF};
  int          model_window = 'h40;

  // TIME OF DAY PER PORT
  typedef enum int {TIME_LIVE, TIME_HOLD, TIME_ADVANCE} time_mode_t;
  time_mode_t  time_mode [PORTS] = '{default: TIME_LIVE};
  logic [47:0] time_base [PORTS] = '{default: 48'h0};
  realtime     time_origin [PORTS] = '{default: 0.0};
  longint      time_quantum [PORTS] = '{default: 1};
  logic [47:0] time_target [PORTS];
  longint      time_step [PORTS];
  logic [47:0] time_value [PORTS] = '{default: 48'h0};
  int          quantum_cycles [PORTS] = '{default: 0};

  function automatic logic [47:0] live_time(int port);
    longint steps;
    steps = longint'($floor(($realtime - time_origin[port]) / real'(time_quantum[port])));
    return time_base[port] + 48'(steps * time_quantum[port]);
  endfunction

  task automatic set_live_time(int port, logic [47:0] base, longint quantum);
    time_base[port] = base;
    time_origin[port] = $realtime;
    time_quantum[port] = quantum;
    time_mode[port] = TIME_LIVE;
  endtask

  // PORT TRAFFIC STATE
  packet_t     port_queue [PORTS][$];
  logic [47:0] case_time_queue [PORTS][$];
  bit          driver_active [PORTS] = '{default: 1'b0};
  packet_t     driver_packet [PORTS];
  int          driver_beat [PORTS] = '{default: 0};
  bit          driver_gap [PORTS] = '{default: 1'b0};     // in_valid low before the next beat
  int          gap_percent = 0;
  bit          wide_headers = 1'b0;                        // header offsets anywhere in 0 to 127
  bit [PORTS-1:0] port_in_reset = '1;          // raw reset of the port or the core is asserted
  int          reset_cycles [PORTS] = '{default: 0};
  longint      stall_cycles [PORTS] = '{default: 0};
  longint      packets_sent [PORTS] = '{default: 0};
  logic [63:0] case_words [CASE_WORDS];

  function automatic int beat_count(int length);
    return (length + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  function automatic logic [1023:0] make_beat(packet_t packet, int beat_index);
    logic [1023:0] beat;
    int positions [MAX_FIELDS];
    int count;
    if (packet.from_case) begin
      for (int word = 0; word < 16; word++)
        beat[64*word +: 64] = case_words[packet.case_offset + 16*beat_index + word];
      return beat;
    end
    for (int word = 0; word < 16; word++)
      beat[64*word +: 64] = mix(packet.content ^ (64'(16*beat_index + word) << 40));
    count = field_positions(packet.l3_offset, packet.l4_offset, packet.kind, 4'hF, positions);
    for (int index = 0; index < count; index++)
      if (positions[index] / BEAT_BYTES == beat_index)
        beat[8*(positions[index] % BEAT_BYTES) +: 8] = 8'(mix(packet.variant + 64'(positions[index])));
    for (int position = 0; position < BEAT_BYTES; position++)
      if (BEAT_BYTES*beat_index + position >= packet.length)
        beat[8*position +: 8] = 8'(mix(packet.variant ^ 64'(position + 4096)));
    return beat;
  endfunction

  function automatic bit may_start(int port, packet_t packet);
    if (packet.timed) begin
      if (time_value[port] == packet.timestamp) return quantum_cycles[port] >= packet.delay;
      if (is_older(packet.timestamp, time_value[port]))
        fail($sformatf("port %0d: case packet for time %h missed its time slot", port,
                       packet.timestamp));
      return 1'b0;
    end
    return $realtime >= packet.start_ns;
  endfunction

  // PORT DRIVERS
  for (genvar port = 0; port < PORTS; port++) begin : g_driver
    initial begin
      in_valid[port] = 1'b0;
      in_sop[port] = 1'b0;
      in_eop[port] = 1'b0;
      in_data[port] = '0;
      in_empty[port] = '0;
      in_l3_offset[port] = '0;
      in_l4_offset[port] = '0;
      in_hdr_kind[port] = '0;
      in_timestamp[port] = '0;
    end

    always @(posedge port_clk[port]) begin
      logic [47:0] next_time;
      bit load;

      // time of day
      case (time_mode[port])
        TIME_LIVE: next_time = live_time(port);
        TIME_HOLD: next_time = time_value[port];
        default: begin
          if (48'(time_target[port] - time_value[port]) <= 48'(time_step[port])) begin
            next_time = time_target[port];
            time_mode[port] = TIME_HOLD;
          end else begin
            next_time = time_value[port] + 48'(time_step[port]);
          end
        end
      endcase
      if (next_time != time_value[port]) quantum_cycles[port] = 0;
      else quantum_cycles[port]++;
      time_value[port] = next_time;
      in_timestamp[port] <= next_time;

      // handshake
      if (in_valid[port] && !in_ready[port]) stall_cycles[port]++;
      load = 1'b0;
      if (port_in_reset[port]) begin
        driver_active[port] = 1'b0;
        driver_gap[port] = 1'b0;
        in_valid[port] <= 1'b0;
      end else begin
        if (in_valid[port] && in_ready[port] && driver_active[port]) begin
          driver_beat[port]++;
          load = 1'b1;
          if (driver_beat[port] == beat_count(driver_packet[port].length)) begin
            driver_active[port] = 1'b0;
            packets_sent[port]++;
          end
        end
        if (!driver_active[port] && port_queue[port].size() > 0) begin
          if (may_start(port, port_queue[port][0])) begin
            driver_packet[port] = port_queue[port].pop_front();
            driver_active[port] = 1'b1;
            driver_beat[port] = 0;
            load = 1'b1;
            if (driver_packet[port].timed)
              case_time_queue[port].push_back(driver_packet[port].timestamp);
          end
        end
        if (!driver_active[port]) begin
          in_valid[port] <= 1'b0;
        end else if (load && driver_beat[port] > 0 && !driver_packet[port].timed &&
                     int'($urandom % 100) < gap_percent) begin
          in_valid[port] <= 1'b0;
          driver_gap[port] = 1'b1;
        end else if (load || driver_gap[port]) begin
          int beats;
          driver_gap[port] = 1'b0;
          beats = beat_count(driver_packet[port].length);
          in_valid[port] <= 1'b1;
          in_data[port] <= make_beat(driver_packet[port], driver_beat[port]);
          in_sop[port] <= driver_beat[port] == 0;
          in_eop[port] <= driver_beat[port] == beats - 1;
          in_empty[port] <= (driver_beat[port] == beats - 1)
                            ? 7'(beats * BEAT_BYTES - driver_packet[port].length) : 7'($urandom);
          in_l3_offset[port] <= 7'(driver_packet[port].l3_offset);
          in_l4_offset[port] <= 7'(driver_packet[port].l4_offset);
          in_hdr_kind[port] <= driver_packet[port].kind;
        end
      end
    end
  end

  // PORT MONITORS AND EXPECTED DESCRIPTORS
  expected_t   expected [PORTS][$];
  expected_t   lost [PORTS][$];
  logic [15:0] next_handle [PORTS] = '{default: 16'h0};
  bit          monitor_open [PORTS] = '{default: 1'b0};
  logic [63:0] monitor_crc [PORTS];
  int          monitor_beats [PORTS];
  int          monitor_l3 [PORTS];
  int          monitor_l4 [PORTS];
  logic [3:0]  monitor_kind [PORTS];
  logic [47:0] monitor_time [PORTS];
  longint      beats_in_reset [PORTS] = '{default: 0};

  for (genvar port = 0; port < PORTS; port++) begin : g_monitor
    always @(posedge port_clk[port]) begin
      if (port_in_reset[port]) begin
        reset_cycles[port]++;
        if (reset_cycles[port] >= 5 && in_ready[port] === 1'b1)
          fail($sformatf("port %0d: in_ready high %0d cycles into a reset", port,
                         reset_cycles[port]));
      end
      if (in_valid[port] && in_ready[port] === 1'b1) begin
        if (port_in_reset[port]) begin
          beats_in_reset[port]++;
          monitor_open[port] = 1'b0;
        end else begin
          logic [1023:0] beat;
          if (in_sop[port]) begin
            if (monitor_open[port]) fail($sformatf("port %0d: SOP inside a packet", port));
            monitor_open[port] = 1'b1;
            monitor_crc[port] = '1;
            monitor_beats[port] = 0;
            monitor_l3[port] = int'(in_l3_offset[port]);
            monitor_l4[port] = int'(in_l4_offset[port]);
            monitor_kind[port] = in_hdr_kind[port];
            monitor_time[port] = in_timestamp[port];
            if (case_time_queue[port].size() > 0) begin
              logic [47:0] planned;
              planned = case_time_queue[port].pop_front();
              if (planned != in_timestamp[port])
                fail($sformatf("port %0d: case packet planned at %h started at %h", port, planned,
                               in_timestamp[port]));
            end
          end else if (!monitor_open[port]) begin
            fail($sformatf("port %0d: beat outside a packet", port));
          end
          beat = mask_beat(in_data[port], monitor_beats[port], monitor_l3[port], monitor_l4[port],
                           monitor_kind[port], model_mask_ctrl[port], in_eop[port],
                           int'(in_empty[port]));
          monitor_crc[port] = crc_beat(monitor_crc[port], beat);
          monitor_beats[port]++;
          if (in_eop[port]) begin
            expected_t item;
            int length;
            length = monitor_beats[port] * BEAT_BYTES - int'(in_empty[port]);
            item.handle = next_handle[port];
            item.signature = monitor_crc[port] ^ 64'(16'(length));
            item.timestamp = monitor_time[port];
            expected[port].push_back(item);
            next_handle[port]++;
            monitor_open[port] = 1'b0;
          end
        end
      end
    end
  end

  // Old descriptors of a port may still be decided after its reset, or may be lost.
  task automatic begin_port_reset(int port);
    port_in_reset[port] = 1'b1;
    reset_cycles[port] = 0;
    while (expected[port].size() > 0) lost[port].push_back(expected[port].pop_front());
    monitor_open[port] = 1'b0;
    next_handle[port] = '0;
    case_time_queue[port].delete();
  endtask

  // LOOKUP TABLE REFERENCE
  logic [3:0]  table_mask [1024][4];
  longint      table_units [1024][4];
  logic [43:0] table_tag [1024][4];

  task automatic table_clear();
    for (int bucket = 0; bucket < 1024; bucket++)
      for (int way = 0; way < 4; way++) table_mask[bucket][way] = '0;
  endtask

  // Returns the expected drop bit; ambiguous is set where either answer is legal.
  task automatic table_lookup(int port, logic [63:0] signature, logic [47:0] timestamp,
                              logic observed_drop, output logic drop, output bit ambiguous);
    int bucket;
    logic [43:0] tag;
    longint units;
    int victim;
    longint oldest;
    bucket = int'(signature[9:0]);
    tag = signature[53:10];
    units = longint'(timestamp >> UNIT_SHIFT);
    ambiguous = 1'b0;
    drop = 1'b0;
    for (int way = 0; way < 4; way++)
      if (table_mask[bucket][way] != 0 && unit_age(timestamp, table_units[bucket][way]) >= AGER_LIMIT)
        table_mask[bucket][way] = '0;
    for (int way = 0; way < 4; way++) begin
      if (table_mask[bucket][way] != 0 && table_tag[bucket][way] == tag) begin
        longint age;
        age = unit_age(timestamp, table_units[bucket][way]);
        if (age < 0) age = 0;
        if (age < model_window && !table_mask[bucket][way][port]) begin
          ambiguous = age >= model_window - WINDOW_MARGIN;
          drop = ambiguous ? observed_drop : 1'b1;
        end
        if (drop) begin
          table_mask[bucket][way][port] = 1'b1;
        end else begin
          table_mask[bucket][way] = 4'(1 << port);
          table_units[bucket][way] = units;
        end
        return;
      end
    end
    victim = -1;
    for (int way = 0; way < 4 && victim < 0; way++)
      if (table_mask[bucket][way] == 0) victim = way;
    if (victim < 0) begin
      oldest = -1;
      for (int way = 0; way < 4; way++) begin
        longint age;
        age = unit_age(timestamp, table_units[bucket][way]);
        if (age < 0) age = 0;
        if (age > oldest) begin
          oldest = age;
          victim = way;
        end
      end
    end
    table_mask[bucket][victim] = 4'(1 << port);
    table_units[bucket][victim] = units;
    table_tag[bucket][victim] = tag;
  endtask

  // DECISION CHECKER
  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;
  ready_mode_t    ready_mode = READY_HIGH;
  int             ready_percent = 100;
  case_decision_t case_expected [$];
  bit             check_order = 1'b1;
  logic [3:0]     ports_enabled = 4'hF;          // a disabled port's descriptors may come late
  bit             order_known = 1'b0;
  logic [47:0]    last_time;
  int             last_port;
  longint         decisions = 0;
  longint         drops = 0;
  longint         core_cycles = 0;
  longint         decision_cycle [PORTS] = '{default: 0};
  int             core_reset_cycles = 0;
  int             trace_bucket = -1;
  bit             trace_decisions = 1'b0;
  bit             checker_enabled = 1'b0;

  task automatic check_decision();
    expected_t item;
    logic expected_drop;
    bit ambiguous;
    int port;
    logic [3:0] bucket_before [4];
    port = int'(dec_port);

    if (lost[port].size() > 0) begin
      if (lost[port][0].handle == dec_handle && lost[port][0].signature == dec_signature) begin
        item = lost[port].pop_front();
        table_lookup(port, item.signature, item.timestamp, dec_drop, expected_drop, ambiguous);
        order_known = 1'b0;
        return;
      end
      lost[port].delete();
    end

    if (expected[port].size() == 0)
      fail($sformatf("decision port %0d handle %h with no packet outstanding", port, dec_handle));
    item = expected[port].pop_front();
    if (item.handle != dec_handle)
      fail($sformatf("port %0d: decision handle %h, expected %h", port, dec_handle, item.handle));
    if (item.signature != dec_signature)
      fail($sformatf("port %0d handle %h: signature %h, expected %h", port, dec_handle,
                     dec_signature, item.signature));

    if (check_order && order_known && ports_enabled == 4'hF) begin
      if (is_older(item.timestamp, last_time) ||
          (item.timestamp == last_time && port < last_port))
        fail($sformatf("order: port %0d handle %h time %h after port %0d time %h", port,
                       dec_handle, item.timestamp, last_port, last_time));
    end
    order_known = 1'b1;
    last_time = item.timestamp;
    last_port = port;

    if (int'(item.signature[9:0]) == trace_bucket)
      $display("trace %0t: port %0d handle %h time %h units %h tag %h drop %b | ways %b/%h %b/%h %b/%h %b/%h",
               $realtime, port, dec_handle, item.timestamp, item.timestamp >> 6, item.signature[53:10], dec_drop,
               table_mask[trace_bucket][0], table_units[trace_bucket][0], table_mask[trace_bucket][1], table_units[trace_bucket][1],
               table_mask[trace_bucket][2], table_units[trace_bucket][2], table_mask[trace_bucket][3], table_units[trace_bucket][3]);
    bucket_before = '{table_mask[int'(item.signature[9:0])][0], table_mask[int'(item.signature[9:0])][1],
                      table_mask[int'(item.signature[9:0])][2], table_mask[int'(item.signature[9:0])][3]};
    table_lookup(port, item.signature, item.timestamp, dec_drop, expected_drop, ambiguous);
    if (expected_drop != dec_drop)
      for (int way = 0; way < 4; way++)
        $display("  bucket %h way %0d: mask %b (before %b) units %h tag %h", item.signature[9:0], way,
                 table_mask[int'(item.signature[9:0])][way], bucket_before[way],
                 table_units[int'(item.signature[9:0])][way], table_tag[int'(item.signature[9:0])][way]);
    if (expected_drop != dec_drop)
      fail($sformatf("port %0d handle %h time %h signature %h: drop %b, expected %b", port,
                     dec_handle, item.timestamp, dec_signature, dec_drop, expected_drop));

    if (case_name != "") begin
      case_decision_t planned;
      if (case_expected.size() == 0)
        fail($sformatf("case: decision port %0d handle %h not in the case file", port, dec_handle));
      planned = case_expected.pop_front();
      if (planned.port != dec_port || planned.handle != dec_handle ||
          planned.drop != dec_drop || planned.signature != dec_signature)
        fail($sformatf("case: decision port %0d handle %h drop %b signature %h, file has port %0d handle %h drop %b signature %h",
                       port, dec_handle, dec_drop, dec_signature, planned.port, planned.handle,
                       planned.drop, planned.signature));
    end
    decisions++;
    if (dec_drop) drops++;
    decision_cycle[port] = core_cycles;
  endtask

  always @(posedge core_clk) begin
    core_cycles++;
    if (!core_rst_n) core_reset_cycles++;
    else core_reset_cycles = 0;
    if (checker_enabled) begin
      if (core_reset_cycles > 4 && dec_valid !== 1'b0)
        fail("dec_valid not low during a core reset");
      if (dec_valid === 1'b1 && dec_ready) begin
        if (trace_decisions)
          $display("decision cycle %0d port %0d handle %h drop %b signature %h", core_cycles, dec_port,
                   dec_handle, dec_drop, dec_signature);
        check_decision();
      end
    end
    case (ready_mode)
      READY_HIGH: dec_ready <= 1'b1;
      READY_LOW: dec_ready <= 1'b0;
      default: dec_ready <= ($urandom % 100) < ready_percent;
    endcase
  end

  // RING ACCESS
  logic [15:0] ring_words [$];

  bit trace_ring = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1) ring_words.push_back(ring_out_data);
    if (trace_ring && (ring_in_valid || ring_out_valid === 1'b1))
      $display("ring %0t: in %b %h out %b %h", $realtime, ring_in_valid, ring_in_data, ring_out_valid,
               ring_out_data);
  end

  // Ring words are driven from a clocked block, as the port streams are.
  logic [16:0] ring_send [$];                 // valid and word, so idle cycles can be queued

  always @(posedge ring_clk) begin
    if (ring_send.size() > 0) begin
      {ring_in_valid, ring_in_data} <= ring_send.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  task automatic ring_access(bit read, int hop, logic [10:0] address, logic [15:0] data,
                             output logic [15:0] result);
    int waited;
    logic [15:0] header;
    @(posedge ring_clk);
    ring_words.delete();
    ring_send.push_back({1'b1, read ? 2'b10 : 2'b01, 3'(hop), address});
    repeat ($urandom % 3) ring_send.push_back(17'h0);
    ring_send.push_back({1'b1, data});
    waited = 0;
    while (ring_words.size() < 2) begin
      @(posedge ring_clk);
      if (++waited > 100)
        fail($sformatf("ring: no answer to access of hop %0d address %h", hop, address));
    end
    header = ring_words.pop_front();
    result = ring_words.pop_front();
    if (header != {2'b11, 3'b000, address})
      fail($sformatf("ring: answer header %h for hop %0d address %h", header, hop, address));
  endtask

  task automatic ring_write(int hop, logic [10:0] address, logic [15:0] data);
    logic [15:0] result;
    ring_access(1'b0, hop, address, data, result);
    if (hop == 0 && address == TOP_WINDOW) model_window = int'(data[13:0]);
    if (hop == 0 && address == TOP_PORT_ENABLE) begin
      ports_enabled = data[3:0];
      order_known = 1'b0;
    end
    if (hop >= 1 && hop <= PORTS && address == PORT_MASK_CTRL) model_mask_ctrl[hop-1] = data[3:0];
  endtask

  task automatic ring_read(int hop, logic [10:0] address, output logic [15:0] result);
    ring_access(1'b1, hop, address, 16'h0, result);
  endtask

  task automatic ring_check(int hop, logic [10:0] address, logic [15:0] value,
                            logic [15:0] mask = 16'hFFFF);
    logic [15:0] result;
    ring_read(hop, address, result);
    if ((result & mask) !== (value & mask))
      fail($sformatf("ring: hop %0d address %h reads %h, expected %h (mask %h)", hop, address,
                     result, value, mask));
  endtask

  // Configuration crosses to the other domains by a running handshake.
  task automatic settle_configuration();
    #150;
  endtask

  // TRAFFIC GENERATION
  longint unsigned pool_content [64];
  int              pool_length [64];
  int              pool_count = 0;
  bit              capture_contents = 1'b0;
  packet_t         captured [$];
  int              captured_port [$];

  function automatic packet_t shape_packet(longint unsigned content, int length);
    packet_t packet;
    int tags;
    int header_end;
    logic [3:0] kinds [6] = '{4'd5, 4'd9, 4'd6, 4'd10, 4'd1, 4'd2};
    packet.content = content;
    packet.kind = kinds[(content >> 3) % 6];
    tags = int'((content >> 11) % 4);
    if (tags == 3) tags = 0;
    packet.l3_offset = 14 + 4 * tags;
    packet.l4_offset = packet.l3_offset + (packet.kind[0] ? 20 : 40);
    if (wide_headers) begin
      packet.l3_offset = int'((content >> 21) % 128);
      packet.l4_offset = int'((content >> 28) % 128);
    end
    header_end = packet.l4_offset + (packet.kind[2] ? 20 : 8);
    if (header_end < packet.l3_offset + 12) header_end = packet.l3_offset + 12;
    packet.length = length < header_end ? header_end : length;
    packet.variant = {$urandom, $urandom};
    packet.from_case = 1'b0;
    packet.timed = 1'b0;
    packet.delay = 0;
    packet.start_ns = 0.0;
    return packet;
  endfunction

  // A copy repeats recent content, seen on any port, with its own variable fields and fill.
  function automatic packet_t new_packet(int length, int copy_percent);
    longint unsigned content;
    int slot;
    if (pool_count > 0 && ($urandom % 100) < copy_percent) begin
      slot = int'($urandom % (pool_count < 64 ? pool_count : 64));
      return shape_packet(pool_content[slot], pool_length[slot]);
    end
    content = {$urandom, $urandom};
    slot = pool_count % 64;
    pool_content[slot] = content;
    pool_length[slot] = length;
    pool_count++;
    return shape_packet(content, length);
  endfunction

  function automatic int random_length(int minimum, int maximum);
    return minimum + int'($urandom % (maximum - minimum + 1));
  endfunction

  // Keeps a port's queue filled until the given time; period zero means back to back.
  task automatic feed_port(int port, realtime until_ns, realtime period_ns, int length_min,
                           int length_max, int copy_percent);
    realtime next_start;
    next_start = $realtime;
    while ($realtime < until_ns) begin
      if (port_queue[port].size() < 4) begin
        packet_t packet;
        packet = new_packet(random_length(length_min, length_max), copy_percent);
        if (capture_contents) begin
          captured.push_back(packet);
          captured_port.push_back(port);
        end
        packet.start_ns = period_ns > 0 ? next_start : 0.0;
        next_start += period_ns;
        port_queue[port].push_back(packet);
      end else begin
        #1;
      end
    end
  endtask

  task automatic feed_ports(bit [PORTS-1:0] ports, realtime duration_ns, realtime period_ns,
                            int length_min, int length_max, int copy_percent);
    realtime until_ns;
    until_ns = $realtime + duration_ns;
    for (int port = 0; port < PORTS; port++) begin
      automatic int index = port;
      if (ports[index])
        fork
          feed_port(index, until_ns, period_ns, length_min, length_max, copy_percent);
        join_none
    end
    #(duration_ns + 2.0);
  endtask

  function automatic int outstanding();
    int count;
    count = case_expected.size();
    for (int port = 0; port < PORTS; port++)
      count += expected[port].size() + port_queue[port].size() + int'(driver_active[port]);
    return count;
  endfunction

  task automatic drain(realtime timeout_ns = 20000.0);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (outstanding() > 0) begin
      if ($realtime > deadline) begin
        string text;
        text = "";
        for (int port = 0; port < PORTS; port++)
          text = {text, $sformatf(" port %0d: %0d queued, %0d waiting for a decision%s;", port,
                                  port_queue[port].size(), expected[port].size(),
                                  expected[port].size() > 0
                                  ? $sformatf(" (first handle %h)", expected[port][0].handle) : "")};
        fail({"decisions missing after drain:", text});
      end
      #10;
    end
    for (int port = 0; port < PORTS; port++) lost[port].delete();
  endtask

  // RESETS
  task automatic wait_ports_ready(realtime timeout_ns = 5000.0);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (in_ready !== '1) begin
      if ($realtime > deadline) fail($sformatf("in_ready %b after a reset", in_ready));
      #1;
    end
  endtask

  task automatic assert_resets(bit core, bit [PORTS-1:0] ports, bit ring);
    if (core) begin
      core_rst_n = 1'b0;
      for (int port = 0; port < PORTS; port++) begin_port_reset(port);
    end
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        port_rst_n[port] = 1'b0;
        begin_port_reset(port);
      end
    if (ring) ring_rst_n = 1'b0;
  endtask

  task automatic release_resets(bit core, bit [PORTS-1:0] ports, bit ring);
    if (core) begin
      core_rst_n = 1'b1;
      table_clear();
      order_known = 1'b0;
    end
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) port_rst_n[port] = 1'b1;
    for (int port = 0; port < PORTS; port++)
      port_in_reset[port] = !(core_rst_n && port_rst_n[port]);
    if (ring) begin
      ring_rst_n = 1'b1;
      model_mask_ctrl = '{default: 4'hF};
      model_window = 'h40;
      ports_enabled = 4'hF;
    end
  endtask

  task automatic pulse_resets(bit core, bit [PORTS-1:0] ports, bit ring,
                              realtime length = RESET_LENGTH);
    assert_resets(core, ports, ring);
    #(length);
    release_resets(core, ports, ring);
  endtask

  // First reset from a random state: random inputs, every reset at its minimum length.
  task automatic start_up();
    for (int port = 0; port < PORTS; port++) begin
      in_valid[port] = 1'($urandom);
      in_data[port] = {32{$urandom}};
      in_sop[port] = 1'($urandom);
      in_eop[port] = 1'($urandom);
      in_empty[port] = 7'($urandom);
      in_timestamp[port] = {$urandom, $urandom};
      in_l3_offset[port] = 7'($urandom);
      in_l4_offset[port] = 7'($urandom);
      in_hdr_kind[port] = 4'($urandom);
    end
    repeat (6) if ($urandom % 2) ring_send.push_back({1'b1, 16'($urandom)});
    #($urandom % 1000 * 0.001);
    assert_resets(1'b1, '1, 1'b1);
    #(RESET_LENGTH);
    for (int port = 0; port < PORTS; port++) in_valid[port] = 1'b0;
    release_resets(1'b1, '1, 1'b1);
    checker_enabled = 1'b1;
    wait_ports_ready();
    stall_cycles = '{default: 0};
  endtask

  // CASE FILES
  // The case's clocks start somewhat before its first phase, so that time only moves forward.
  task automatic load_case(string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int position = 0; position < CASE_WORDS; position++) case_words[position] = 'x;
    $readmemh(path, case_words);
    if (case_words[0] === 'x) fail({"case file not read: ", path});
    for (int index = 0; index < CASE_WORDS && case_words[index] !== 'x; index++)
      if (case_words[index][63:56] == 8'h50) begin
        for (int port = 0; port < PORTS; port++)
          set_live_time(port, case_words[index][47:0] - 48'd20000, 1);
        break;
      end
  endtask

  task automatic run_case(string name);
    int index;
    string path;
    logic [63:0] word;
    path = {"tests/cases/", name, ".hex"};
    index = 0;
    forever begin
      word = case_words[index];
      case (word[63:56])
        8'h52: begin
          ring_write(int'(word[50:48]), word[42:32], word[15:0]);
          settle_configuration();
          index++;
        end
        8'h51: begin
          #300;
          ring_check(int'(word[50:48]), word[42:32], word[15:0], word[31:16]);
          index++;
        end
        8'h41: begin
          for (int port = 0; port < PORTS; port++) begin
            time_target[port] = word[47:0];
            time_step[port] = longint'(case_words[index + 1]);
            time_mode[port] = TIME_ADVANCE;
          end
          index += 2;
          while (time_mode[0] != TIME_HOLD || time_mode[1] != TIME_HOLD ||
                 time_mode[2] != TIME_HOLD || time_mode[3] != TIME_HOLD) #10;
        end
        8'h43: begin
          port_period[int'(word[49:48])] = real'(word[31:0]) / 1000.0;
          index++;
        end
        8'h50: run_case_phase(index);
        8'h5A: return;
        default: fail($sformatf("case file %s: unknown record %h at word %0d", path, word, index));
      endcase
    end
  endtask

  task automatic run_case_phase(inout int index);
    logic [47:0] base;
    longint quantum;
    logic [47:0] offset [PORTS];
    logic [63:0] word;
    base = case_words[index][47:0];
    quantum = longint'(case_words[index][55:48]);
    offset = '{default: 48'h0};
    index++;
    while (case_words[index][63:56] == 8'h4F) begin
      offset[int'(case_words[index][49:48])] = case_words[index][47:0];
      index++;
    end
    while (case_words[index][63:56] == 8'h4B) begin
      packet_t packet;
      int port;
      word = case_words[index];
      port = int'(word[49:48]);
      packet.length = int'(word[47:32]);
      packet.l3_offset = int'(word[30:24]);
      packet.l4_offset = int'(word[22:16]);
      packet.kind = word[11:8];
      packet.from_case = 1'b1;
      packet.timed = 1'b1;
      packet.timestamp = case_words[index + 1][47:0];
      packet.delay = int'(case_words[index + 1][63:48]);
      packet.case_offset = index + 2;
      packet.start_ns = 0.0;
      port_queue[port].push_back(packet);
      index += 2 + 16 * beat_count(packet.length);
    end
    while (case_words[index][63:56] == 8'h45) begin
      case_decision_t planned;
      word = case_words[index];
      planned.port = word[49:48];
      planned.handle = word[47:32];
      planned.drop = word[0];
      planned.signature = case_words[index + 1];
      case_expected.push_back(planned);
      index += 2;
    end
    for (int port = 0; port < PORTS; port++) begin
      logic [47:0] start;
      start = base + offset[port];
      if (is_older(start, time_value[port]))
        fail($sformatf("case: port %0d time goes back from %h to %h", port, time_value[port],
                       start));
      set_live_time(port, start, quantum);
    end
    drain();
    #30;
  endtask

  // STATUS AND COUNTER CHECKS
  // Idle ports whose time of day runs move their watermarks, so none may read as absent.
  task automatic check_idle_status();
    #400;
    ring_check(0, TOP_STATUS, 16'h0001, 16'h00F1);
  endtask

  task automatic check_port_counters();
    #300;
    for (int port = 0; port < PORTS; port++) begin
      ring_check(port + 1, PORT_PACKET_COUNT, 16'(packets_sent[port]));
      ring_check(port + 1, PORT_STALL_COUNT, 16'(stall_cycles[port]));
    end
  endtask

  function automatic int occupied_ways();
    int count;
    count = 0;
    for (int bucket = 0; bucket < 1024; bucket++)
      for (int way = 0; way < 4; way++) count += int'(table_mask[bucket][way] != 0);
    return count;
  endfunction

  // Cycles from the moment a port's time of day stops to the merge of a packet that its
  // watermark held back, which waits for the watchdog of the stopped port.
  task automatic watchdog_delay(int port, int limit, output longint cycles);
    int other;
    packet_t packet;
    other = (port + 1) % PORTS;
    ring_write(0, TOP_WATCHDOG, 16'(limit));
    settle_configuration();
    drain();
    #100;
    @(posedge port_clk[port]);
    time_mode[port] = TIME_HOLD;
    cycles = core_cycles;
    #5;
    packet = new_packet(64, 0);
    port_queue[other].push_back(packet);
    wait (expected[other].size() > 0);
    wait (expected[other].size() == 0);
    cycles = decision_cycle[other] - cycles;
    set_live_time(port, live_time(other), 1);
    #100;
  endtask

  // Two sets of entries a little over half a window apart: the ager must clear the first in
  // every bank without touching the second, and count each cleared way exactly once.
  task automatic check_aging();
    realtime first_end;

    // after a core reset nothing has aged
    pulse_resets(1'b1, '0, 1'b0);
    wait_ports_ready();
    #300;
    ring_check(0, TOP_AGED_COUNT, 16'h0000);

    feed_ports('1, 250.0, 0.0, 60, 64, 0);
    drain();
    first_end = $realtime;
    #1700;
    capture_contents = 1'b1;
    captured.delete();
    captured_port.delete();
    feed_ports('1, 250.0, 0.0, 60, 64, 0);
    capture_contents = 1'b0;
    drain();

    // copies of the second set on another port, once the first set has expired and been swept
    #(first_end + 5000.0 - $realtime);
    for (int index = 0; index < captured.size(); index++) begin
      int port;
      port = (captured_port[index] + 1 + index % 3) % PORTS;
      port_queue[port].push_back(captured[index]);
      while (port_queue[port].size() > 8) #2;
    end
    drain();

    // with every port disabled, now still follows the watermarks and the sweeps go on
    ring_write(0, TOP_PORT_ENABLE, 16'h0000);
    #6000;
    ring_check(0, TOP_AGED_COUNT, 16'(occupied_ways()));
    #2000;
    ring_check(0, TOP_AGED_COUNT, 16'(occupied_ways()));
    ring_write(0, TOP_PORT_ENABLE, 16'h000F);
    settle_configuration();
  endtask

  // TESTS
  task automatic test_workload();
    realtime paced_ns;
    longint stalls_before [PORTS];
    longint stalls;
    longint decisions_before;
    longint cycles_before;
    longint rate;

    // four ports at 800GbE with 256-byte packets
    paced_ns = 1500.0;
    void'($value$plusargs("paced_ns=%f", paced_ns));
    for (int port = 0; port < PORTS; port++) stalls_before[port] = stall_cycles[port];
    feed_ports('1, paced_ns, 2.8, 256, 256, 30);
    stalls = 0;
    for (int port = 0; port < PORTS; port++) stalls += stall_cycles[port] - stalls_before[port];
    $display("FIGURE port_stall_cycles %0d", stalls);
    if (stalls != 0) fail($sformatf("%0d stalled port cycles at 800GbE pacing", stalls));
    drain();

    // every port saturated with small packets
    fork
      feed_ports('1, 1300.0, 0.0, 60, 64, 30);
      begin
        #500;
        decisions_before = decisions;
        cycles_before = core_cycles;
        #700;
        rate = (decisions - decisions_before) * 1000 / (core_cycles - cycles_before);
        $display("FIGURE lookups_per_kcycle %0d", rate);
        if (rate != 1000) fail($sformatf("%0d lookups per 1000 core cycles when saturated", rate));
      end
    join
    drain();
  endtask

  task automatic test_one_port();
    longint stalls_before;
    longint start_decisions;
    longint start_cycles;
    int gap_cycles;

    // one port at one 64-byte packet per port cycle, the others idle; past handle 2047
    for (int port = 0; port < PORTS; port++) begin
      stalls_before = stall_cycles[port];
      feed_ports(4'(1 << port), 2400.0, 0.0, 60, 64, 20);
      drain();
      if (stall_cycles[port] != stalls_before)
        fail($sformatf("port %0d stalled %0d cycles alone at full rate", port,
                       stall_cycles[port] - stalls_before));
    end

    // a backlog behind a long packet on another port drains one per core cycle
    for (int trial = 0; trial < PORTS; trial++) begin
      packet_t long_packet;
      int long_port;
      int busy_port;
      long_port = (trial + 1) % PORTS;
      busy_port = trial;
      long_packet = new_packet(9000, 0);
      port_queue[long_port].push_back(long_packet);
      wait (driver_active[long_port]);
      #5;
      fork
        feed_ports(4'(1 << busy_port), 150.0, 0.0, 60, 64, 0);
        begin
          wait (expected[long_port].size() > 0);
          wait (expected[long_port].size() == 0);
          @(posedge core_clk);
          start_decisions = decisions;
          start_cycles = core_cycles;
          repeat (100) @(posedge core_clk);
          gap_cycles = int'((core_cycles - start_cycles) - (decisions - start_decisions));
          if (gap_cycles != 0)
            fail($sformatf("backlog of port %0d drained with %0d idle cycles in 100", busy_port,
                           gap_cycles));
        end
      join
      drain();
    end
  endtask

  task automatic test_port_reset();
    check_order = 1'b0;
    wide_headers = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      ring_write(port + 1, PORT_MASK_CTRL, 4'hE);
      settle_configuration();
      fork
        feed_ports('1, 450.0, 4.0, 60, 400, 40);
        begin
          #150;
          ready_mode = READY_LOW;
          #(60.0 + 0.37 * port);
          pulse_resets(1'b0, 4'(1 << port), 1'b0);
          #30;
          ready_mode = READY_HIGH;
        end
      join
      drain();
      ring_write(port + 1, PORT_MASK_CTRL, 4'hF);
      settle_configuration();
    end
    // copies of what came before, now on every port
    feed_ports('1, 250.0, 5.0, 60, 300, 90);
    drain();
  endtask

  task automatic test_core_reset();
    check_order = 1'b0;
    wide_headers = 1'b1;
    for (int trial = 0; trial < 6; trial++) begin
      fork
        feed_ports('1, 300.0, 3.0, 60, 300, 40);
        begin
          #100;
          ready_mode = READY_LOW;
          #(40.0 + 0.79 * trial);
          pulse_resets(1'b1, '0, 1'b0);
          ready_mode = READY_HIGH;
        end
      join
      drain();
      ring_check(0, TOP_AGED_COUNT, 16'h0000);
      if (trial % 2 == 0) check_idle_status();
    end
    // copies of packets seen before the last reset are forwarded
    feed_ports('1, 250.0, 6.0, 60, 300, 95);
    drain();
  endtask

  task automatic test_resets();
    logic [15:0] value;

    // all resets together at the minimum length, in mid-traffic
    check_order = 1'b0;
    wide_headers = 1'b1;
    for (int trial = 0; trial < 2; trial++) begin
      fork
        feed_ports('1, 350.0, 3.0, 60, 300, 40);
        begin
          #(120.0 + 1.37 * trial);
          pulse_resets(1'b1, '1, 1'b1);
        end
      join
      drain();
    end

    // the register ring alone, with traffic running on, and an access once words are taken
    ring_write(0, TOP_WATCHDOG, 16'h0200);
    ring_write(0, TOP_WINDOW, 16'h0050);
    settle_configuration();
    fork
      feed_ports('1, 400.0, 4.0, 60, 300, 40);
      begin
        #100;
        @(posedge ring_clk);
        #1;
        pulse_resets(1'b0, '0, 1'b1);
        repeat (2) @(posedge ring_clk);
        ring_check(0, TOP_WATCHDOG, 16'h0100);
        ring_check(0, TOP_WINDOW, 16'h0040);
        for (int port = 0; port < PORTS; port++)
          ring_check(port + 1, PORT_MASK_CTRL, 16'h000F);
      end
    join
    drain();

    // core and one port together, then a port alone right after the core
    fork
      feed_ports('1, 400.0, 3.0, 60, 300, 40);
      begin
        #120;
        pulse_resets(1'b1, 4'b0100, 1'b0);
        #80;
        pulse_resets(1'b0, 4'b0010, 1'b0);
      end
    join
    drain();
    ring_read(0, TOP_STATUS, value);
    if (value[0] !== 1'b1 || value[7:4] !== 4'h0)
      fail($sformatf("TOP_STATUS %h after the resets", value));
  endtask

  task automatic test_stalls();
    longint stalls_before [PORTS];

    // a port clock stops in mid-traffic
    for (int port = 0; port < PORTS; port++) stalls_before[port] = stall_cycles[port];
    check_order = 1'b0;
    fork
      feed_ports(4'b1011, 1100.0, 5.0, 60, 400, 30);
      feed_ports(4'b0100, 1100.0, 5.0, 60, 400, 0);
      begin
        longint decisions_before;
        #200;
        port_clock_stopped[2] = 1'b1;
        #300;
        decisions_before = decisions;
        #400;
        if (decisions - decisions_before < 160)
          fail($sformatf("only %0d decisions in 400 ns with port 2 stopped",
                         decisions - decisions_before));
        port_clock_stopped[2] = 1'b0;
      end
    join
    drain();
    for (int port = 0; port < PORTS; port++)
      if (port != 2 && stall_cycles[port] != stalls_before[port])
        fail($sformatf("port %0d stalled while port 2 was stopped", port));

    // a port holds its time of day while idle
    fork
      feed_ports(4'b1101, 1100.0, 5.0, 60, 400, 30);
      begin
        longint decisions_before;
        feed_ports(4'b0010, 200.0, 5.0, 60, 400, 0);
        time_mode[1] = TIME_HOLD;
        #300;
        decisions_before = decisions;
        #400;
        if (decisions - decisions_before < 160)
          fail($sformatf("only %0d decisions in 400 ns with port 1 time held",
                         decisions - decisions_before));
        set_live_time(1, live_time(0), 1);
        feed_ports(4'b0010, 250.0, 5.0, 60, 400, 0);
      end
    join
    drain();
    check_order = 1'b1;
    order_known = 1'b0;

    // the queue manager stops taking decisions for 400 core cycles under full load
    fork
      feed_ports('1, 800.0, 0.0, 60, 64, 30);
      begin
        #250;
        @(posedge core_clk);
        ready_mode = READY_LOW;
        repeat (400) @(posedge core_clk);
        ready_mode = READY_HIGH;
      end
    join
    drain();
    check_port_counters();

    // the watchdog expires once its count reaches WATCHDOG, so the delay follows the limit
    for (int port = 0; port < PORTS; port++) begin
      int limits [3] = '{100, 200, 1000};
      longint reference;
      longint delay;
      watchdog_delay(port, 256, reference);
      foreach (limits[index]) begin
        watchdog_delay(port, limits[index], delay);
        if (delay - reference > limits[index] - 256 + WATCHDOG_TOLERANCE ||
            delay - reference < limits[index] - 256 - WATCHDOG_TOLERANCE)
          fail($sformatf("port %0d: watchdog %0d held the merge %0d cycles, %0d at 256", port,
                         limits[index], delay, reference));
      end
    end
    ring_write(0, TOP_WATCHDOG, 16'h0100);
    settle_configuration();
    check_idle_status();
  endtask

  task automatic test_ring();
    logic [15:0] value;
    longint stalls_before;

    // reset values
    ring_check(0, TOP_WINDOW, 16'h0040);
    ring_check(0, TOP_PORT_ENABLE, 16'h000F);
    ring_check(0, TOP_WATCHDOG, 16'h0100);
    ring_check(0, TOP_STATUS, 16'h0001, 16'h00F1);
    for (int port = 0; port < PORTS; port++) begin
      ring_check(port + 1, PORT_MASK_CTRL, 16'h000F);
      ring_check(port + 1, PORT_STATUS, 16'h0003, 16'h0003);
      ring_check(port + 1, 11'h7FF, 16'h0000);
    end
    ring_check(0, 11'h100, 16'h0000);

    // an address that differs from a register in one high bit is unknown
    for (int hop = 0; hop <= PORTS; hop++) begin
      for (int bit_index = 2; bit_index < 11; bit_index++)
        ring_write(hop, 11'(1 << bit_index), 16'h0000);
      for (int bit_index = 3; bit_index < 11; bit_index++)
        ring_check(hop, 11'(1 << bit_index) | 11'h001, 16'h0000);
    end
    ring_check(0, TOP_WINDOW, 16'h0040);
    for (int port = 0; port < PORTS; port++) ring_check(port + 1, PORT_MASK_CTRL, 16'h000F);

    // reads and writes during traffic
    wide_headers = 1'b1;
    check_order = 1'b0;
    fork
      feed_ports('1, 1000.0, 4.0, 60, 600, 40);
      begin
        ring_write(0, TOP_WATCHDOG, 16'h0180);
        ring_check(0, TOP_WATCHDOG, 16'h0180);
        ring_write(0, 11'h100, 16'hBEEF);
        ring_check(0, 11'h100, 16'h0000);
        for (int port = 0; port < PORTS; port++) begin
          ring_write(port + 1, 11'h010, 16'h1234);
          ring_check(port + 1, 11'h010, 16'h0000);
          ring_read(port + 1, PORT_PACKET_COUNT, value);
        end
        ring_write(0, TOP_WINDOW, 16'hC040);
        ring_check(0, TOP_WINDOW, 16'h0040, 16'h3FFF);
        ring_write(0, TOP_WATCHDOG, 16'h0100);

        // a disabled port keeps flowing and comes back at full rate
        ring_write(0, TOP_PORT_ENABLE, 16'h0007);
        settle_configuration();
        ring_check(0, TOP_STATUS, 16'h0081, 16'h00F1);
        #200;
        ring_write(0, TOP_PORT_ENABLE, 16'h000F);
        ring_check(0, TOP_PORT_ENABLE, 16'h000F);
      end
    join
    drain();
    stalls_before = stall_cycles[3];
    feed_ports(4'b1000, 400.0, 0.0, 60, 64, 0);
    drain();
    if (stall_cycles[3] != stalls_before)
      fail($sformatf("port 3 stalled %0d cycles at full rate after it was enabled again",
                     stall_cycles[3] - stalls_before));

    // counters
    #300;
    ring_check(0, TOP_LOOKUP_COUNT, 16'(decisions));
    ring_check(0, TOP_DROP_COUNT, 16'(drops));
    for (int port = 0; port < PORTS; port++) begin
      ring_check(port + 1, PORT_PACKET_COUNT, 16'(packets_sent[port]));
      ring_check(port + 1, PORT_STALL_COUNT, 16'(stall_cycles[port]));
    end
    check_idle_status();

    check_aging();
  endtask

  task automatic test_random();
    wide_headers = 1'b1;
    gap_percent = 15;
    for (int round = 0; round < 4; round++) begin
      bit [PORTS-1:0] ports;
      int longest;
      ports = 4'($urandom) | 4'(1 << (round % PORTS));
      longest = ($urandom % 2) ? 2048 : 300;
      if (round % 3 == 2) begin
        int port;
        port = int'($urandom % PORTS);
        ring_write(port + 1, PORT_MASK_CTRL, 16'($urandom % 16));
        settle_configuration();
      end
      ready_mode = READY_RANDOM;
      ready_percent = 40 + int'($urandom % 60);
      feed_ports(ports, 400.0, real'($urandom % 8), 60, longest, 50);
      ready_mode = READY_HIGH;
      drain();
    end
    gap_percent = 0;
    check_port_counters();
  endtask

  // MAIN
  initial begin
    crc_setup();
    table_clear();
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("case=%s", case_name)) test_name = {"case ", case_name};
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    void'($value$plusargs("trace_bucket=%d", trace_bucket));
    trace_ring = $test$plusargs("trace_ring");
    trace_decisions = $test$plusargs("trace_decisions");
    for (int port = 0; port < PORTS; port++) set_live_time(port, 48'h0000_0100_0000, 1);
    if (case_name != "") load_case(case_name);
    start_up();

    if (case_name != "") run_case(case_name);
    else
      case (test_name)
        "workload": test_workload();
        "one_port": test_one_port();
        "port_reset": test_port_reset();
        "core_reset": test_core_reset();
        "resets": test_resets();
        "stalls": test_stalls();
        "ring": test_ring();
        "random": test_random();
      endcase

    drain();
    $display("decisions %0d, drops %0d, simulated %0.0f ns", decisions, drops, $realtime);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
