`timescale 1ns/1ps

module dedup_tb;
  import dedup_tb_pkg::*;

  localparam int PORTS = 4;
  localparam realtime PORT_PERIOD = 1.110;
  localparam realtime RING_HALF_PERIOD = 2.5;
  localparam realtime RESET_LENGTH = 40.0;
  localparam int CASE_WORDS = 1 << 18;
  // The interface allows either decision for a copy aged WINDOW - 3 to WINDOW - 1 units.
  localparam int WINDOW_MARGIN = 3;
  // The watermark reaches the watchdog through a handshake whose phase varies by a few cycles.
  localparam int WATCHDOG_TOLERANCE = 12;

  // CLOCKS AND RESETS
  realtime core_half_period = 0.33895;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [PORTS-1:0] port_clk = '0;
  bit core_clock_stopped = 1'b0;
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
    forever begin
      #(core_half_period);
      if (!(core_clock_stopped && !core_clk)) core_clk = ~core_clk;
    end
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
      if (in_valid[port] && !in_ready[port]) begin
        stall_cycles[port]++;
        note_count(port, stall_cycles[port] - stalls_base[port]);
      end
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

  typedef struct {
    int          port;
    logic [15:0] handle;
    logic [63:0] signature;
    logic [47:0] timestamp;
    logic        drop;
    logic        expected_drop;
    longint      entry_units;      // first-seen time of the matching way before the lookup, or -1
    logic [47:0] time_of_day;      // port 0's time of day at the decision
  } decision_record_t;

  // With tally_decisions set every decision is logged, and a wrong drop bit is left to the test.
  bit               tally_decisions = 1'b0;
  decision_record_t decision_log [$];

  task automatic check_decision();
    expected_t item;
    logic expected_drop;
    bit ambiguous;
    int port;
    logic [3:0] bucket_before [4];
    longint entry_units;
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
    entry_units = model_units(item.signature);
    table_lookup(port, item.signature, item.timestamp, dec_drop, expected_drop, ambiguous);
    if (tally_decisions)
      decision_log.push_back('{port, dec_handle, dec_signature, item.timestamp, dec_drop, expected_drop,
                               entry_units, live_time(0)});
    if (expected_drop != dec_drop)
      for (int way = 0; way < 4; way++)
        $display("  bucket %h way %0d: mask %b (before %b) units %h tag %h", item.signature[9:0], way,
                 table_mask[int'(item.signature[9:0])][way], bucket_before[way],
                 table_units[int'(item.signature[9:0])][way], table_tag[int'(item.signature[9:0])][way]);
    if (expected_drop != dec_drop && !tally_decisions)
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
    if (dec_drop) begin
      drops++;
      note_count(DROP_RECORD, drops - drops_base);
    end
    if (lagging_ports[port]) begin
      late_decisions++;
      note_count(LATE_RECORD, late_decisions - late_base);
    end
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

  // Without on_edge the header is queued at once, so a call made just after an edge sends it
  // at the next one.
  task automatic ring_access(bit read, int hop, logic [10:0] address, logic [15:0] data,
                             output logic [15:0] result, input bit on_edge = 1'b1);
    int waited;
    logic [15:0] header;
    if (on_edge) @(posedge ring_clk);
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

  task automatic ring_read(int hop, logic [10:0] address, output logic [15:0] result,
                           input bit on_edge = 1'b1);
    ring_access(1'b1, hop, address, 16'h0, result, on_edge);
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
      ring_check(port + 1, PORT_PACKET_COUNT, 16'(packets_sent[port] - packets_base[port]));
      ring_check(port + 1, PORT_STALL_COUNT, saturated(stall_cycles[port] - stalls_base[port]));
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
    ring_check(0, TOP_AGED_COUNT, saturated(occupied_ways()));
    #2000;
    ring_check(0, TOP_AGED_COUNT, saturated(occupied_ways()));
    ring_write(0, TOP_PORT_ENABLE, 16'h000F);
    settle_configuration();
  endtask

  // COUNTER COPIES
  // A ring node's copy of a counter is at most 10 ring cycles old while its domain's clock runs.
  localparam realtime COPY_AGE = 50.0;
  // The design counts a packet up to 4 port cycles after the bench does, and the bench's counts
  // are sampled once a ring cycle, so the window of accepted values is widened by 2 ring cycles.
  localparam realtime COUNT_SLACK = 10.0;
  localparam int COPY_SLOTS = 5 + 2 * PORTS;
  localparam int HISTORY_CYCLES = 400;

  typedef struct {
    realtime     at;
    logic [15:0] count [COPY_SLOTS];
  } count_snapshot_t;

  typedef struct {
    int          hop;
    logic [10:0] address;
    logic [15:0] value;
    realtime     start;
    realtime     finish;
    bit          stopped;    // the counting domain's clock is stopped
    logic [15:0] exact;      // what a stopped domain must read
    realtime     origin;     // the copy may be as old as this, less COPY_AGE
    realtime     renewed;    // from here on the copy is renewed while the clock runs
  } copy_read_t;

  longint          packets_base [PORTS] = '{default: 0};
  longint          stalls_base [PORTS] = '{default: 0};
  longint          decisions_base = 0;
  longint          drops_base = 0;
  bit              record_counts = 1'b0;
  count_snapshot_t count_history [$];
  copy_read_t      copy_reads [$];
  int              copy_reads_stopped = 0;
  int              copy_reads_running = 0;
  int              ring_cycles_since_release = 0;

  function automatic int copy_slot(int hop, logic [10:0] address);
    return hop == 0 ? int'(address) - 3 : 3 + 2 * hop + int'(address) - 2;
  endfunction

  // Counts since the last reset of their domain. Within a few microseconds of a core reset
  // nothing has aged, and with every port enabled no descriptor is late. A core reset clears
  // the status copy with the counters.
  function automatic logic [15:0] reference_count(int hop, logic [10:0] address);
    if (hop == 0)
      case (address)
        TOP_LOOKUP_COUNT: return 16'(decisions - decisions_base);
        TOP_DROP_COUNT: return saturated(drops - drops_base);
        TOP_STATUS: return core_rst_n ? 16'h0001 : 16'h0000;
        default: return 16'h0000;
      endcase
    if (address == PORT_PACKET_COUNT) return 16'(packets_sent[hop-1] - packets_base[hop-1]);
    return saturated(stall_cycles[hop-1] - stalls_base[hop-1]);
  endfunction

  task automatic rebase_port_counts(bit [PORTS-1:0] ports);
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        packets_base[port] = packets_sent[port];
        stalls_base[port] = stall_cycles[port];
      end
  endtask

  always @(posedge ring_clk) begin
    ring_cycles_since_release++;
    if (record_counts) begin
      count_snapshot_t snapshot;
      snapshot.at = $realtime;
      for (int address = 3; address <= 7; address++)
        snapshot.count[copy_slot(0, 11'(address))] = reference_count(0, 11'(address));
      for (int hop = 1; hop <= PORTS; hop++) begin
        snapshot.count[copy_slot(hop, PORT_PACKET_COUNT)] = reference_count(hop, PORT_PACKET_COUNT);
        snapshot.count[copy_slot(hop, PORT_STALL_COUNT)] = reference_count(hop, PORT_STALL_COUNT);
      end
      count_history.push_back(snapshot);
      if (count_history.size() > HISTORY_CYCLES) void'(count_history.pop_front());
    end
  end

  always @(posedge ring_rst_n or posedge core_rst_n) ring_cycles_since_release = 0;

  function automatic logic [15:0] count_at(int hop, logic [10:0] address, realtime at);
    for (int index = count_history.size() - 1; index >= 0; index--)
      if (count_history[index].at <= at) return count_history[index].count[copy_slot(hop, address)];
    fail($sformatf("no reference count of hop %0d address %h as early as %0.1f ns", hop, address, at));
    return 'x;
  endfunction

  task automatic read_copy(int hop, logic [10:0] address, bit stopped, realtime origin,
                           realtime renewed, bit on_edge = 1'b1);
    copy_read_t item;
    item.hop = hop;
    item.address = address;
    item.stopped = stopped;
    item.exact = reference_count(hop, address);
    item.origin = origin;
    item.renewed = renewed;
    item.start = $realtime;
    ring_read(hop, address, item.value, on_edge);
    item.finish = $realtime;
    copy_reads.push_back(item);
  endtask

  // A stopped domain must read exactly its count. A running one may read any value that its
  // counter had since 10 ring cycles before the copy was last known to be renewed.
  task automatic check_copy_reads();
    #(COUNT_SLACK + 1.0);
    foreach (copy_reads[index]) begin
      copy_read_t item;
      logic [15:0] low;
      logic [15:0] high;
      realtime from;
      item = copy_reads[index];
      if (item.stopped) begin
        if (item.value !== item.exact)
          fail($sformatf("ring: hop %0d address %h reads %h at %0.1f ns with its clock stopped, expected %h",
                         item.hop, item.address, item.value, item.start, item.exact));
        copy_reads_stopped++;
      end else begin
        from = item.start >= item.renewed + COPY_AGE ? item.start : item.origin;
        low = count_at(item.hop, item.address, from - COPY_AGE - COUNT_SLACK);
        high = count_at(item.hop, item.address, item.finish + COUNT_SLACK);
        if ($isunknown(item.value) || 16'(item.value - low) > 16'(high - low))
          fail($sformatf("ring: hop %0d address %h reads %h at %0.1f ns after a ring reset, expected %h to %h",
                         item.hop, item.address, item.value, item.start, low, high));
        copy_reads_running++;
      end
    end
    copy_reads.delete();
  endtask

  // Both handshakes restart at a fixed ring edge after a release, and each toggle of their
  // request takes 3 ring cycles. A clock stopped at phases 0, 2 and 4 modulo 6 therefore leaves
  // the acknowledge in both states over three trials.
  task automatic wait_handshake_phase(int phase);
    repeat (12) @(posedge ring_clk);
    forever begin
      @(posedge ring_clk);
      #1;
      if (ring_cycles_since_release % 6 == phase) break;
    end
  endtask

  task automatic random_ring_phase();
    @(posedge ring_clk);
    #(0.1 + ($urandom % 4800) * 0.001);
  endtask

  // Minimum ring reset at a random phase. Returns in the ring cycle before the earliest edge at
  // which the interface lets a word be taken.
  task automatic ring_reset_random_phase(output realtime fall, output realtime rise);
    random_ring_phase();
    fall = $realtime;
    pulse_resets(1'b0, '0, 1'b1);
    rise = $realtime;
    repeat (2) @(posedge ring_clk);
    #1;
  endtask

  task automatic read_port_copies(int first, bit [PORTS-1:0] stopped, realtime origin [PORTS],
                                  realtime renewed [PORTS], bit at_once);
    for (int offset = 0; offset < PORTS; offset++) begin
      int port;
      port = (first + offset) % PORTS;
      read_copy(port + 1, PORT_PACKET_COUNT, stopped[port], origin[port], renewed[port],
                !(at_once && offset == 0));
      read_copy(port + 1, PORT_STALL_COUNT, stopped[port], origin[port], renewed[port]);
    end
  endtask

  task automatic read_top_copies(bit stopped, realtime origin, realtime renewed, bit at_once,
                                 logic [10:0] last = TOP_STATUS);
    for (int address = 3; address <= int'(last); address++)
      read_copy(0, 11'(address), stopped, origin, renewed, !(at_once && address == 3));
  endtask

  // Traffic on every port, then one port idles and its clock stops before a ring reset.
  task automatic copies_with_port_stopped(int port, int phase);
    realtime fall;
    realtime rise;
    realtime stop;
    realtime origin [PORTS];
    realtime renewed [PORTS];
    feed_ports('1, 200.0, 4.0, 60, 300, 30);
    drain();
    wait_handshake_phase(phase);
    port_clock_stopped[port] = 1'b1;
    wait (port_clk[port] === 1'b0);
    stop = $realtime;

    ring_reset_random_phase(fall, rise);
    origin = '{default: fall};
    renewed = '{default: rise};
    read_port_copies(port, 4'(1 << port), origin, renewed, 1'b1);

    port_clock_stopped[port] = 1'b0;
    origin[port] = stop;
    renewed[port] = $realtime;
    read_port_copies(port, '0, origin, renewed, 1'b0);
    check_copy_reads();
  endtask

  // Traffic on every port after a core reset, then the core idles and core_clk stops before a
  // ring reset. The core reset is released 1 ns after a ring edge, as the handshake phase needs.
  task automatic copies_with_core_stopped(int phase);
    realtime fall;
    realtime rise;
    realtime stop;
    @(posedge ring_clk);
    #1;
    pulse_resets(1'b1, '0, 1'b0);
    decisions_base = decisions;
    drops_base = drops;
    rebase_port_counts('1);
    wait_ports_ready();

    feed_ports('1, 200.0, 4.0, 60, 300, 30);
    drain();
    wait_handshake_phase(phase);
    core_clock_stopped = 1'b1;
    wait (core_clk === 1'b0);
    stop = $realtime;

    ring_reset_random_phase(fall, rise);
    read_top_copies(1'b1, fall, rise, 1'b1);

    core_clock_stopped = 1'b0;
    read_top_copies(1'b0, stop, $realtime, 1'b0);
    check_copy_reads();
  endtask

  // A ring reset in mid-traffic with every clock running.
  task automatic copies_in_traffic(bit top);
    realtime fall;
    realtime rise;
    realtime origin [PORTS];
    realtime renewed [PORTS];
    fork
      feed_ports('1, 900.0, 4.0, 60, 300, 30);
      begin
        #150;
        ring_reset_random_phase(fall, rise);
        origin = '{default: fall};
        renewed = '{default: rise};
        if (top) read_top_copies(1'b0, fall, rise, 1'b1);
        else read_port_copies(int'($urandom % PORTS), '0, origin, renewed, 1'b1);
        check_copy_reads();
      end
    join
    drain();
  endtask

  // A port's own reset clears its copies with its clock stopped. The first read goes out at
  // once, so hop 1 samples its copy right after the third ring edge of the reset, by which the
  // copy must read 0. The clock then runs for a whole reset before the release.
  task automatic copies_cleared_with_port_stopped(int port);
    realtime released;
    feed_ports('1, 200.0, 4.0, 60, 300, 30);
    drain();
    repeat (12) @(posedge ring_clk);
    port_clock_stopped[port] = 1'b1;
    wait (port_clk[port] === 1'b0);

    random_ring_phase();
    assert_resets(1'b0, 4'(1 << port), 1'b0);
    rebase_port_counts(4'(1 << port));
    read_copy(port + 1, PORT_PACKET_COUNT, 1'b1, $realtime, $realtime, 1'b0);
    read_copy(port + 1, PORT_STALL_COUNT, 1'b1, $realtime, $realtime);

    port_clock_stopped[port] = 1'b0;
    #(RESET_LENGTH);
    release_resets(1'b0, 4'(1 << port), 1'b0);
    released = $realtime;
    wait_ports_ready();
    read_copy(port + 1, PORT_PACKET_COUNT, 1'b0, released, released);
    read_copy(port + 1, PORT_STALL_COUNT, 1'b0, released, released);
    check_copy_reads();
  endtask

  // A core reset also clears a port's counters. With that port's clock stopped, only the core
  // reset's own request reaches the port's ring node.
  task automatic copies_cleared_by_core_reset_with_port_stopped(int port);
    realtime released;
    feed_ports('1, 200.0, 4.0, 60, 300, 30);
    drain();
    repeat (12) @(posedge ring_clk);
    port_clock_stopped[port] = 1'b1;
    wait (port_clk[port] === 1'b0);

    random_ring_phase();
    assert_resets(1'b1, '0, 1'b0);
    decisions_base = decisions;
    drops_base = drops;
    rebase_port_counts('1);
    read_copy(port + 1, PORT_PACKET_COUNT, 1'b1, $realtime, $realtime, 1'b0);
    read_copy(port + 1, PORT_STALL_COUNT, 1'b1, $realtime, $realtime);

    port_clock_stopped[port] = 1'b0;
    #(RESET_LENGTH);
    release_resets(1'b1, '0, 1'b0);
    released = $realtime;
    wait_ports_ready();
    read_copy(port + 1, PORT_PACKET_COUNT, 1'b0, released, released);
    read_copy(port + 1, PORT_STALL_COUNT, 1'b0, released, released);
    check_copy_reads();
  endtask

  // The same for the core, whose reset clears the top's counters and status. Hop 0 is one
  // ring cycle nearer, so its first read goes out one cycle later.
  task automatic copies_cleared_with_core_stopped();
    realtime released;
    feed_ports('1, 200.0, 4.0, 60, 300, 30);
    drain();
    repeat (12) @(posedge ring_clk);
    core_clock_stopped = 1'b1;
    wait (core_clk === 1'b0);

    random_ring_phase();
    assert_resets(1'b1, '0, 1'b0);
    decisions_base = decisions;
    drops_base = drops;
    rebase_port_counts('1);
    @(posedge ring_clk);
    #1;
    read_top_copies(1'b1, $realtime, $realtime, 1'b1);

    core_clock_stopped = 1'b0;
    #(RESET_LENGTH);
    release_resets(1'b1, '0, 1'b0);
    released = $realtime;
    wait_ports_ready();
    read_top_copies(1'b0, released, released, 1'b0, TOP_AGED_COUNT);
    check_copy_reads();
  endtask

  // SATURATING COUNTERS
  // STALL_COUNT, DROP_COUNT, LATE_COUNT and AGED_COUNT hold at 0xFFFF. The saturation test takes
  // each of them there by traffic alone: bulk traffic brings a count close to 0xFFFF, and single
  // events then bring it to the value that a case starts from.
  localparam longint COUNT_LIMIT = 64'hFFFF;
  localparam int     DROP_RECORD = PORTS;
  localparam int     LATE_RECORD = PORTS + 1;
  localparam int     STEP_BATCH = 200;
  localparam int     AGING_BATCH = 3072;
  localparam int     BURST_LEAD = 64;             // events of a burst before the count reaches 0xFFFE
  // Far more than the merge can lag behind a port's time of day, so that every descriptor of a
  // lagging port is late, and far less than the window.
  localparam logic [47:0] LATE_LAG = 48'd2000;

  longint         late_decisions = 0;
  longint         late_base = 0;
  bit [PORTS-1:0] lagging_ports = '0;             // disabled, with a time of day behind the others
  longint         aged_ways = 0;                  // cleared since the core reset, from the model
  realtime        limit_time [PORTS + 2][2];
  packet_t        aging_set [$];
  logic [63:0]    aging_signatures [$];

  function automatic logic [15:0] saturated(longint count);
    return count >= COUNT_LIMIT ? 16'hFFFF : 16'(count);
  endfunction

  // When the events came that took a count from 0xFFFE to 0xFFFF and past it.
  function automatic void note_count(int record, longint count);
    if (count == COUNT_LIMIT) limit_time[record][0] = $realtime;
    if (count == COUNT_LIMIT + 1) limit_time[record][1] = $realtime;
  endfunction

  // Drops and late descriptors are timed by their decisions. With dec_ready high and no backlog in
  // the decision queue, decisions in consecutive cycles come from lookups in consecutive cycles.
  function automatic void check_in_a_row(int record, string name, realtime period);
    if (limit_time[record][0] < 0.0 || limit_time[record][1] < 0.0)
      fail($sformatf("%s: the bench saw no two events from 0xFFFE", name));
    else if (limit_time[record][1] - limit_time[record][0] > 1.5 * period)
      fail($sformatf("%s: the two events from 0xFFFE came %0.3f ns apart, not in consecutive cycles",
                     name, limit_time[record][1] - limit_time[record][0]));
  endfunction

  // Signature of a single-beat packet under the default MASK_CTRL.
  function automatic logic [63:0] packet_signature(packet_t packet);
    logic [1023:0] beat;
    beat = mask_beat(make_beat(packet, 0), 0, packet.l3_offset, packet.l4_offset, packet.kind, 4'hF,
                     1'b1, BEAT_BYTES - packet.length);
    return crc_beat('1, beat) ^ 64'(16'(packet.length));
  endfunction

  function automatic packet_t fresh_packet();
    return shape_packet({$urandom, $urandom}, 64);
  endfunction

  // Long enough for every entry to reach the window and for a sweep of the ager.
  task automatic wait_aged();
    #(64.0 * (model_window + 2) + 1500.0);
  endtask

  // A core reset with every port idle. A port that starts or stops lagging has its time of day
  // moved while its port side is in reset, so that no watermark sees time go back. The times are
  // taken from the lowest port that is not lagging, since port 0 may be the one that lags.
  task automatic saturation_core_reset(bit [PORTS-1:0] lagging, logic [47:0] lag = LATE_LAG);
    int          reference;
    logic [47:0] aligned;
    drain();
    assert_resets(1'b1, '0, 1'b0);
    reference = 0;
    while (reference < PORTS - 1 && lagging_ports[reference]) reference++;
    aligned = live_time(reference);
    for (int port = 0; port < PORTS; port++)
      if (lagging[port] != lagging_ports[port])
        set_live_time(port, lagging[port] ? aligned - lag : aligned, 1);
    lagging_ports = lagging;
    #(RESET_LENGTH);
    release_resets(1'b1, '0, 1'b0);
    wait_ports_ready();
    decisions_base = decisions;
    drops_base = drops;
    late_base = late_decisions;
    aged_ways = 0;
    rebase_port_counts('1);
    foreach (limit_time[record]) limit_time[record] = '{-1.0, -1.0};
  endtask

  // Every counter against the bench's own count, which is 0 just after a core reset. AGED_COUNT is
  // known only once every entry has aged.
  task automatic check_counts(bit aged_known);
    logic [15:0] expected [4 + 2 * PORTS];
    #300;
    expected[0] = 16'(decisions - decisions_base);
    expected[1] = saturated(drops - drops_base);
    expected[2] = saturated(late_decisions - late_base);
    expected[3] = saturated(aged_ways);
    for (int port = 0; port < PORTS; port++) begin
      expected[4 + 2 * port] = 16'(packets_sent[port] - packets_base[port]);
      expected[5 + 2 * port] = saturated(stall_cycles[port] - stalls_base[port]);
    end
    for (int index = 0; index < 4 + 2 * PORTS; index++)
      if (index != 3 || aged_known)
        ring_check(index < 4 ? 0 : (index - 4) / 2 + 1,
                   index < 4 ? TOP_LOOKUP_COUNT + 11'(index) : PORT_PACKET_COUNT + 11'(index % 2),
                   expected[index]);
  endtask

  // Packets of new content dealt to the ports in turn, each a lookup that forwards.
  task automatic send_fresh(longint count, bit [PORTS-1:0] ports);
    int port;
    port = 0;
    for (longint index = 0; index < count; index++) begin
      while (!ports[port]) port = (port + 1) % PORTS;
      port_queue[port].push_back(fresh_packet());
      port = (port + 1) % PORTS;
    end
    drain();
  endtask

  // New contents on port 0, then their copies dealt to copy_ports. Each copy drops, unless a full
  // bucket has evicted its entry meanwhile.
  task automatic send_copied(longint count, bit [PORTS-1:0] copy_ports);
    longint unsigned contents [$];
    int port;
    for (int round = 0; round < 2; round++) begin
      port = 0;
      for (longint index = 0; index < count; index++) begin
        if (round == 0) begin
          contents.push_back({$urandom, $urandom});
        end else begin
          while (!copy_ports[port]) port = (port + 1) % PORTS;
        end
        port_queue[port].push_back(shape_packet(contents[index], 64));
        if (round == 1) port = (port + 1) % PORTS;
      end
      drain();
    end
  endtask

  task automatic feed_and_drain(bit [PORTS-1:0] ports, int copy_percent);
    feed_ports(ports, 1000.0, 0.0, 60, 64, copy_percent);
    drain();
  endtask

  // Every port offers packets back to back while dec_ready stays low. Once the queues are full
  // each port stalls in every cycle, so its count passes 0xFFFE with stalls in a row. Port 0's own
  // reset then clears its saturated count.
  task automatic saturate_stall_counts();
    longint fewest;
    ready_mode = READY_LOW;
    do begin
      feed_ports('1, 5000.0, 0.0, 60, 64, 0);
      fewest = COUNT_LIMIT * 2;
      for (int port = 0; port < PORTS; port++)
        if (stall_cycles[port] - stalls_base[port] < fewest)
          fewest = stall_cycles[port] - stalls_base[port];
    end while (fewest < COUNT_LIMIT + 1000);
    for (int port = 0; port < PORTS; port++) begin
      ring_check(port + 1, PORT_STALL_COUNT, 16'hFFFF);
      check_in_a_row(port, $sformatf("port %0d STALL_COUNT", port), port_period[port]);
    end
    ready_mode = READY_HIGH;
    drain();
    check_counts(1'b0);
    $display("saturation: STALL_COUNT 0xFFFF on every port by traffic, at least %0d stalled cycles each",
             fewest);

    // port reset while saturated
    pulse_resets(1'b0, 4'b0001, 1'b0);
    wait_ports_ready();
    rebase_port_counts(4'b0001);
    check_counts(1'b0);
    $display("saturation: STALL_COUNT of port 0 cleared from 0xFFFF by its port reset");
  endtask

  // Copies on every port take LOOKUP_COUNT to 0xFFFF, and one lookup more wraps it to 0. The
  // copies go on until DROP_COUNT is close to 0xFFFE, and single drops bring it to BURST_LEAD below.
  // Once the table has aged, a burst of copies on ports 1 and 2 drops on through 0xFFFE. The two
  // ports offer more than one descriptor per core cycle, so the merge issues in every cycle.
  task automatic saturate_drop_count();
    // LOOKUP_COUNT through 0xFFFF
    while (decisions - decisions_base < COUNT_LIMIT - 4000) feed_and_drain('1, 90);
    for (int step = 0; step < 2; step++) begin
      send_fresh(step == 0 ? longint'(16'(16'hFFFF - 16'(decisions - decisions_base))) : 1, '1);
      check_counts(1'b0);
    end
    $display("saturation: LOOKUP_COUNT wraps from 0xFFFF to 0x0000 after %0d lookups",
             decisions - decisions_base);

    // DROP_COUNT to BURST_LEAD below 0xFFFE
    while (drops - drops_base < COUNT_LIMIT - 1 - BURST_LEAD - 4000) feed_and_drain('1, 90);
    while (drops - drops_base < COUNT_LIMIT - 1 - BURST_LEAD) begin
      longint missing;
      missing = COUNT_LIMIT - 1 - BURST_LEAD - (drops - drops_base);
      send_copied(missing < STEP_BATCH ? missing : STEP_BATCH, 4'b0010);
    end
    check_counts(1'b0);

    // burst through 0xFFFE, then further drops
    wait_aged();
    send_copied(4 * BURST_LEAD, 4'b0110);
    check_in_a_row(DROP_RECORD, "DROP_COUNT", 2.0 * core_half_period);
    check_counts(1'b0);
    repeat (2) feed_and_drain('1, 90);
    check_counts(1'b0);
    $display("saturation: DROP_COUNT 0xFFFF by traffic after %0d drops, two in a row from 0xFFFE",
             drops - drops_base);
  endtask

  // Ports 2 and 3 are disabled and their time of day runs LATE_LAG behind the others, so every
  // one of their descriptors is late. Port 3 alone brings LATE_COUNT to BURST_LEAD below 0xFFFE,
  // and a burst on both, more than one descriptor per core cycle, goes on through 0xFFFE. Port 3's
  // packets also take its PACKET_COUNT past 0xFFFF.
  task automatic saturate_late_count();
    while (late_decisions - late_base < COUNT_LIMIT - 1 - BURST_LEAD - 4000)
      feed_and_drain(4'b1000, 0);
    for (int step = 0; step < 2; step++) begin
      if (step == 0) send_fresh(COUNT_LIMIT - 1 - BURST_LEAD - (late_decisions - late_base), 4'b1000);
      else send_fresh(4 * BURST_LEAD, 4'b1100);
      check_counts(1'b0);
    end
    check_in_a_row(LATE_RECORD, "LATE_COUNT", 2.0 * core_half_period);

    // further late descriptors
    feed_and_drain(4'b1000, 0);
    check_counts(1'b0);
    $display("saturation: LATE_COUNT 0xFFFF by traffic after %0d late descriptors, two in a row from 0xFFFE",
             late_decisions - late_base);
    $display("saturation: PACKET_COUNT of port 3 wraps past 0xFFFF, %0d packets in all",
             packets_sent[3] - packets_base[3]);
  endtask

  // AGING SETS
  // A set of new signatures is looked up and then left to age. Its entries are all younger than
  // the window until its last lookup, so the model's table holds exactly the ways that the ager
  // later clears, and the count grows by the ways that the set occupies.
  task automatic pick_random_set(int count);
    aging_set.delete();
    repeat (count) aging_set.push_back(fresh_packet());
  endtask

  // No bucket gets more than four, so each packet of the set takes a way.
  task automatic pick_spread_set(int count);
    int taken [1024];
    foreach (taken[bucket]) taken[bucket] = 0;
    aging_set.delete();
    while (aging_set.size() < count) begin
      packet_t packet;
      int bucket;
      packet = fresh_packet();
      bucket = int'(packet_signature(packet) & 64'h3FF);
      if (taken[bucket] < 4) begin
        taken[bucket]++;
        aging_set.push_back(packet);
      end
    end
  endtask

  // Four signatures of one bucket, which the ager clears in a single visit, or one in each of two
  // neighbouring buckets, which it visits in consecutive cycles.
  task automatic pick_bucket_set(bit neighbours);
    logic [63:0] signature;
    int first;
    aging_set.delete();
    aging_signatures.delete();
    while (aging_set.size() < (neighbours ? 2 : 4)) begin
      packet_t packet;
      packet = fresh_packet();
      signature = packet_signature(packet);
      if (aging_set.size() == 0) first = int'(signature & 64'h3FF);
      if (first < 1023 && int'(signature & 64'h3FF) == first + (neighbours ? aging_set.size() : 0)) begin
        aging_set.push_back(packet);
        aging_signatures.push_back(signature);
      end
    end
  endtask

  function automatic longint model_units(logic [63:0] signature);
    int bucket;
    bucket = int'(signature[9:0]);
    for (int way = 0; way < 4; way++)
      if (table_mask[bucket][way] != 0 && table_tag[bucket][way] == signature[53:10])
        return table_units[bucket][way];
    return -1;
  endfunction

  // A bucket set goes out on port 0 early in one 64 ns unit, so that its entries share their
  // first-seen time and reach the window together.
  task automatic age_set(bit one_unit);
    realtime start;
    if (one_unit) while (live_time(0) % 64 > 8) #1;
    start = $realtime;
    foreach (aging_set[index]) port_queue[one_unit ? 0 : index % PORTS].push_back(aging_set[index]);
    drain();
    if ($realtime - start > 64.0 * (model_window - 8))
      fail($sformatf("aging set of %0d took %0.1f ns, too close to the window", aging_set.size(),
                     $realtime - start));
    if (one_unit)
      foreach (aging_signatures[index])
        if (model_units(aging_signatures[index]) != model_units(aging_signatures[0]))
          fail("aging set: the entries of a bucket set differ in first-seen time");
    wait_aged();
    aged_ways += occupied_ways();
    table_clear();
    check_counts(1'b1);
  endtask

  // Sets of new signatures take AGED_COUNT to start. A bucket set then clears four ways at once, or
  // one way in each of two cycles in a row, and one more set follows.
  task automatic saturate_aged_count(logic [15:0] start, bit neighbours);
    int phase;
    string clearing;
    string start_text;
    phase = 0;
    while (phase < 3) begin
      case (phase)
        0: begin
          if (aged_ways + AGING_BATCH < longint'(start)) pick_random_set(AGING_BATCH);
          else pick_spread_set(int'(longint'(start) - aged_ways));
        end
        1: pick_bucket_set(neighbours);
        default: pick_random_set(AGING_BATCH);
      endcase
      age_set(phase == 1);
      if (phase == 0 && aged_ways > longint'(start))
        fail($sformatf("aging sets: %0d ways aged, past the start of %0d", aged_ways, start));
      if (phase > 0 || aged_ways == longint'(start)) phase++;
    end
    if (neighbours) clearing = "one way cleared in each of two cycles in a row";
    else clearing = "four ways cleared at once";
    start_text = $sformatf("%h", start);
    $display("saturation: AGED_COUNT 0xFFFF by traffic from 0x%s with %s, %0d ways aged in all",
             start_text.toupper(), clearing, aged_ways);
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
    ring_check(0, TOP_LOOKUP_COUNT, 16'(decisions - decisions_base));
    ring_check(0, TOP_DROP_COUNT, saturated(drops - drops_base));
    for (int port = 0; port < PORTS; port++) begin
      ring_check(port + 1, PORT_PACKET_COUNT, 16'(packets_sent[port] - packets_base[port]));
      ring_check(port + 1, PORT_STALL_COUNT, saturated(stall_cycles[port] - stalls_base[port]));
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

  // Each port's clock stops in turn, then core_clk, at three handshake phases each. Last, each
  // domain's own reset arrives while its clock is stopped.
  task automatic test_ring_reset_counters();
    record_counts = 1'b1;
    for (int round = 0; round < 3; round++) begin
      for (int port = 0; port < PORTS; port++) copies_with_port_stopped(port, 2 * round);
      copies_in_traffic(1'b0);
    end
    for (int round = 0; round < 3; round++) begin
      copies_with_core_stopped(2 * round);
      copies_in_traffic(1'b1);
    end
    for (int port = 0; port < PORTS; port++) copies_cleared_with_port_stopped(port);
    copies_cleared_with_core_stopped();
    copies_cleared_by_core_reset_with_port_stopped(0);
    record_counts = 1'b0;
    $display("counter copies: %0d reads with the clock stopped, %0d with it running",
             copy_reads_stopped, copy_reads_running);
  endtask

  // Each saturating counter is taken to 0xFFFF by traffic, held there by further events and
  // cleared by a core reset. +saturate=NAME runs one part alone (stall, drop, late or aged).
  task automatic test_saturation();
    string parts [6] = '{"stall", "drop", "late", "aged", "aged", "aged"};
    string counters [6] = '{"STALL_COUNT", "DROP_COUNT", "LATE_COUNT", "AGED_COUNT", "AGED_COUNT",
                            "AGED_COUNT"};
    string selected;
    selected = "";
    void'($value$plusargs("saturate=%s", selected));
    for (int part = 0; part < 6; part++) begin
      if (selected != "" && selected != parts[part]) continue;
      ring_write(0, TOP_PORT_ENABLE, part == 2 ? 16'h0003 : 16'h000F);
      saturation_core_reset(part == 2 ? 4'b1100 : 4'b0000);
      case (part)
        0: saturate_stall_counts();
        1: saturate_drop_count();
        2: saturate_late_count();
        default: saturate_aged_count(part == 3 ? 16'hFFFB : part == 4 ? 16'hFFFC : 16'hFFFE, part == 5);
      endcase
      saturation_core_reset('0);
      check_counts(1'b1);
      $display("saturation: %s cleared from 0xFFFF by the core reset", counters[part]);
    end
    ring_write(0, TOP_PORT_ENABLE, 16'h000F);
  endtask

  // LATE COPIES
  // WINDOW of 400 units against a lag of port 2 of 1,200 ns (under 5% of the window). Each copy
  // is placed in the middle of the unit 6 below the window, clear of the band of either decision.
  localparam int          LAG_WINDOW = 400;
  localparam logic [47:0] COPY_LAG = 48'd1200;
  localparam int          LAG_AGE = LAG_WINDOW - 6;
  localparam int          LAG_PACKETS = 4;
  localparam int          STOP_LENGTH = 512;        // bytes, so the clock stops between beats

  // IPv4 without L4 or VLAN headers, so that a copy differs only in TTL and header checksum.
  function automatic packet_t plain_ipv4_packet(int length);
    packet_t packet;
    do packet = shape_packet({$urandom, $urandom}, length);
    while (packet.kind != KIND_IPV4 || packet.l3_offset != 14);
    return packet;
  endfunction

  // Signature of a packet of any length under the default MASK_CTRL.
  function automatic logic [63:0] packet_signature_long(packet_t packet);
    logic [63:0] state;
    int beats;
    beats = beat_count(packet.length);
    state = '1;
    for (int beat = 0; beat < beats; beat++)
      state = crc_beat(state, mask_beat(make_beat(packet, beat), beat, packet.l3_offset, packet.l4_offset,
                                        packet.kind, 4'hF, beat == beats - 1,
                                        beats * BEAT_BYTES - packet.length));
    return state ^ 64'(16'(packet.length));
  endfunction

  function automatic packet_t copy_of(packet_t packet);
    packet.variant = {$urandom, $urandom};
    return packet;
  endfunction

  function automatic int find_decision(int port, logic [63:0] signature);
    foreach (decision_log[index])
      if (decision_log[index].port == port && decision_log[index].signature == signature)
        return index;
    return -1;
  endfunction

  // Decisions in the log that differ from the bench, other than the listed copies.
  function automatic int other_mismatches(int ports [$], logic [63:0] signatures [$]);
    int count;
    count = 0;
    foreach (decision_log[index]) begin
      bit listed;
      listed = 1'b0;
      foreach (ports[copy])
        if (decision_log[index].port == ports[copy] && decision_log[index].signature == signatures[copy])
          listed = 1'b1;
      if (!listed && decision_log[index].drop != decision_log[index].expected_drop) begin
        $display("late_copies: port %0d handle %h signature %h: drop %b, expected %b",
                 decision_log[index].port, decision_log[index].handle, decision_log[index].signature,
                 decision_log[index].drop, decision_log[index].expected_drop);
        count++;
      end
    end
    return count;
  endfunction

  // Port 2 is out of the merge and its time of day runs COPY_LAG behind, so each copy is released
  // late. By then the ager has seen its original pass the window against now.
  task automatic late_copies_lagging(output string summary);
    packet_t     originals [LAG_PACKETS];
    logic [63:0] signatures [$];
    int          copy_ports [$];
    longint      units [LAG_PACKETS];
    realtime     start;
    int          forwarded;
    int          others;

    ring_write(0, TOP_WINDOW, 16'(LAG_WINDOW));
    ring_write(0, TOP_PORT_ENABLE, 16'h000B);
    settle_configuration();
    saturation_core_reset(4'b0100, COPY_LAG);
    decision_log.delete();

    // originals on port 1, one every 500 ns
    start = $realtime + 500.0;
    for (int index = 0; index < LAG_PACKETS; index++) begin
      originals[index] = plain_ipv4_packet(64);
      originals[index].start_ns = start + 500.0 * index;
      signatures.push_back(packet_signature(originals[index]));
      copy_ports.push_back(2);
      port_queue[1].push_back(originals[index]);
    end
    drain();
    for (int index = 0; index < LAG_PACKETS; index++) begin
      units[index] = model_units(signatures[index]);
      if (units[index] < 0) fail($sformatf("late_copies: packet %0d has no entry in the bench's table", index));
    end

    // copies on port 2 at the middle of the unit LAG_AGE after their originals
    for (int index = 0; index < LAG_PACKETS; index++) begin
      packet_t copy;
      logic [47:0] target;
      target = 48'((units[index] + LAG_AGE) << UNIT_SHIFT) + 48'd32;
      copy = copy_of(originals[index]);
      copy.start_ns = time_origin[2] + real'(longint'(target - time_base[2]));
      port_queue[2].push_back(copy);
    end
    drain(64.0 * LAG_AGE + 10000.0);

    forwarded = 0;
    for (int index = 0; index < LAG_PACKETS; index++) begin
      int original;
      int copy;
      decision_record_t record;
      original = find_decision(1, signatures[index]);
      copy = find_decision(2, signatures[index]);
      if (original < 0 || copy < 0) fail($sformatf("late_copies: no decision for packet %0d", index));
      record = decision_log[copy];
      $display("late_copies: packet %0d on port 1 handle %h at unit %0d, copy on port 2 handle %h at unit %0d (age %0d) decided at unit %0d of port 0: %0s, expected drop",
               index, decision_log[original].handle, units[index], record.handle,
               record.timestamp >> UNIT_SHIFT, unit_age(record.timestamp, units[index]),
               record.time_of_day >> UNIT_SHIFT, record.drop ? "drop" : "forward");
      if (record.expected_drop !== 1'b1)
        fail($sformatf("late_copies: the bench's own decision for the copy of packet %0d is not a drop", index));
      if (!record.drop) forwarded++;
    end
    others = other_mismatches(copy_ports, signatures);
    check_counts(1'b0);

    summary = "";
    if (forwarded > 0)
      summary = $sformatf("%0d of %0d copies on port 2, age %0d with WINDOW %0d and a lag of %0d ns, forwarded, expected drop",
                          forwarded, LAG_PACKETS, LAG_AGE, LAG_WINDOW, COPY_LAG);
    if (others > 0)
      summary = {summary, summary == "" ? "" : "; ",
                 $sformatf("%0d other decisions differ from the bench", others)};

    saturation_core_reset('0);
    ring_write(0, TOP_PORT_ENABLE, 16'h000F);
    ring_write(0, TOP_WINDOW, 16'h0040);
    settle_configuration();
  endtask

  // Port p's clock stops in the middle of a copy of what port q sent at the same time. The
  // watchdog takes p out of the merge, and once the clock runs again the copy comes at age 0,
  // late by the stop. The first stop is shorter than the window and serves as a control.
  task automatic late_copies_stopped(output string summary);
    int          stopped_ports [5] = '{2, 0, 3, 1, 2};
    int          sending_ports [5] = '{1, 1, 0, 2, 3};
    realtime     stops [5] = '{2000.0, 6000.0, 7000.0, 8000.0, 9000.0};
    logic [63:0] signatures [$];
    int          copy_ports [$];
    int          forwarded;
    int          others;
    string       lengths;

    ring_write(0, TOP_WATCHDOG, 16'h0100);
    settle_configuration();
    saturation_core_reset('0);
    decision_log.delete();
    check_order = 1'b0;

    forwarded = 0;
    lengths = "";
    foreach (stops[trial]) begin
      packet_t original;
      packet_t copy;
      int copy_port;
      int original_port;
      int index;
      decision_record_t record;
      copy_port = stopped_ports[trial];
      original_port = sending_ports[trial];
      original = plain_ipv4_packet(STOP_LENGTH);
      copy = copy_of(original);
      signatures.push_back(packet_signature_long(original));
      copy_ports.push_back(copy_port);

      while (live_time(0) % 64 < 8 || live_time(0) % 64 > 16) #1;
      original.start_ns = $realtime;
      copy.start_ns = $realtime;
      port_queue[original_port].push_back(original);
      port_queue[copy_port].push_back(copy);
      wait (driver_active[copy_port] && driver_beat[copy_port] >= 2);
      port_clock_stopped[copy_port] = 1'b1;
      #(stops[trial]);
      port_clock_stopped[copy_port] = 1'b0;
      drain();

      index = find_decision(copy_port, signatures[trial]);
      if (index < 0 || find_decision(original_port, signatures[trial]) < 0)
        fail($sformatf("late_copies: no decision for the copies of trial %0d", trial));
      record = decision_log[index];
      $display("late_copies: port %0d clock stopped %0.0f ns in a copy of port %0d's packet, handle %h at unit %0d (age %0d) decided at unit %0d of port 0: %0s, expected drop",
               copy_port, stops[trial], original_port, record.handle, record.timestamp >> UNIT_SHIFT,
               record.entry_units < 0 ? -1 : unit_age(record.timestamp, record.entry_units),
               record.time_of_day >> UNIT_SHIFT, record.drop ? "drop" : "forward");
      if (record.expected_drop !== 1'b1)
        fail($sformatf("late_copies: the bench's own decision for the copy of trial %0d is not a drop", trial));
      if (!record.drop) begin
        forwarded++;
        lengths = {lengths, lengths == "" ? "" : ", ", $sformatf("%0.1f", stops[trial] / 1000.0)};
      end
    end
    others = other_mismatches(copy_ports, signatures);
    check_order = 1'b1;
    order_known = 1'b0;

    summary = "";
    if (forwarded > 0)
      summary = $sformatf("%0d of %0d copies at age 0 after a port clock stop forwarded (stops of %s us, WINDOW 64), expected drop",
                          forwarded, $size(stops), lengths);
    if (others > 0)
      summary = {summary, summary == "" ? "" : "; ",
                 $sformatf("%0d other decisions differ from the bench", others)};
  endtask

  task automatic test_late_copies();
    string lagging;
    string stopped;
    tally_decisions = 1'b1;
    late_copies_lagging(lagging);
    late_copies_stopped(stopped);
    tally_decisions = 1'b0;
    if (lagging != "" || stopped != "")
      fail($sformatf("late_copies: %s%s%s", lagging, lagging != "" && stopped != "" ? "; " : "", stopped));
  endtask

  // RESET COPIES
  // WINDOW of 800 units, and the returning port's time of day runs 2,400 ns behind the other
  // three. That port is held in reset while the original passes the window against their time,
  // and its copy comes 12 units below the window soon after the release, late by about the lag.
  localparam int          RESET_WINDOW = 800;
  localparam logic [47:0] RESET_LAG = 48'd2400;
  localparam int          RESET_AGE = RESET_WINDOW - 12;
  localparam logic [47:0] RESET_RELEASE = 48'd52100;     // ns after the original, by the sender's clock
  localparam int          RESET_TRIALS = 5;

  task automatic await_decision(int port, logic [63:0] signature, realtime timeout_ns,
                                output int index);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    index = find_decision(port, signature);
    while (index < 0 && $realtime < deadline) begin
      #1;
      index = find_decision(port, signature);
    end
  endtask

  // Real time at which a port's time of day reads the given value.
  function automatic realtime time_on_port(int port, logic [47:0] value);
    return time_origin[port] + real'(longint'(value - time_base[port]));
  endfunction

  // The copy on the returning port is the first packet it takes after the release. With reset
  // clear the port stays in the merge throughout and the trial is the control.
  task automatic reset_copy_trial(int trial, int returning, int sending, int bank, bit reset,
                                  output string problems);
    packet_t          original;
    packet_t          copy;
    logic [63:0]      signature;
    logic [47:0]      sent;
    logic [47:0]      target;
    longint           units;
    longint           decided;
    int               first;
    int               second;
    decision_record_t record;
    logic [15:0]      aged_early;
    logic [15:0]      counts [4];
    logic [15:0]      expected [4];
    string            counters [4] = '{"LOOKUP_COUNT", "DROP_COUNT", "LATE_COUNT",
                                             "AGED_COUNT after the window"};
    string            name;
    string            role;
    string            outcome;

    saturation_core_reset(4'(1 << returning), RESET_LAG);
    decision_log.delete();
    do begin
      original = plain_ipv4_packet(64);
      signature = packet_signature(original);
    end while (int'(signature[9:7]) != bank);
    copy = copy_of(original);
    role = reset ? "back from reset" : "not reset";
    name = $sformatf("trial %0d (port %0d %s, copy of port %0d's packet in bucket %h)", trial, returning,
                     role, sending, signature[9:0]);

    if (reset) begin
      assert_resets(1'b0, 4'(1 << returning), 1'b0);
      #200;
    end

    // original early in a unit
    while (live_time(sending) % 64 > 8) #1;
    port_queue[sending].push_back(original);
    await_decision(sending, signature, 5000.0, first);
    if (first < 0) fail($sformatf("reset_copies: %s: no decision for the original", name));
    sent = decision_log[first].timestamp;
    units = longint'(sent >> UNIT_SHIFT);

    // release, then the copy by the returning port's own clock
    #(time_on_port(sending, sent + RESET_RELEASE) - $realtime);
    target = 48'((units + RESET_AGE) << UNIT_SHIFT) + 48'd32;
    copy.start_ns = time_on_port(returning, target);
    if (reset) begin
      release_resets(1'b0, 4'(1 << returning), 1'b0);
      while (in_ready[returning] !== 1'b1) begin
        if ($realtime > copy.start_ns - 10.0)
          fail($sformatf("reset_copies: %s: in_ready still low %0.1f ns after the release", name,
                         $realtime - time_on_port(sending, sent + RESET_RELEASE)));
        #1;
      end
    end
    port_queue[returning].push_back(copy);
    await_decision(returning, signature, copy.start_ns - $realtime + 5000.0, second);
    if (second < 0) fail($sformatf("reset_copies: %s: no decision for the copy", name));
    decided = longint'(live_time(sending) >> UNIT_SHIFT);
    record = decision_log[second];
    if (longint'(record.timestamp >> UNIT_SHIFT) != units + RESET_AGE)
      fail($sformatf("reset_copies: %s: the copy started at unit %0d, planned for unit %0d", name,
                     record.timestamp >> UNIT_SHIFT, units + RESET_AGE));
    if (record.expected_drop !== 1'b1)
      fail($sformatf("reset_copies: %s: the bench's own decision for the copy is not a drop", name));

    // The ring copy of a counter may be 10 ring cycles old, so the read waits for more.
    #60;
    ring_read(0, TOP_AGED_COUNT, aged_early);

    // counts once the returning port's time has taken the original past the window
    #(time_on_port(returning, 48'((units + RESET_WINDOW) << UNIT_SHIFT)) + 1500.0 - $realtime);
    for (int index = 0; index < 4; index++)
      ring_read(0, TOP_LOOKUP_COUNT + 11'(index), counts[index]);
    expected = '{16'd2, 16'd1, reset ? 16'd1 : 16'd0, 16'd1};

    $display("reset_copies: %s: original handle %h at unit %0d %0s; copy handle %h at unit %0d (age %0d) decided at unit %0d of port %0d: %0s, expected drop; AGED_COUNT %0d at the decision, LOOKUP_COUNT %0d, DROP_COUNT %0d, LATE_COUNT %0d, AGED_COUNT %0d after the window",
             name, decision_log[first].handle, units, decision_log[first].drop ? "dropped" : "forwarded",
             record.handle, record.timestamp >> UNIT_SHIFT, unit_age(record.timestamp, units), decided,
             sending, record.drop ? "drop" : "forward", aged_early, counts[0], counts[1], counts[2],
             counts[3]);

    outcome = "";
    if (decision_log[first].drop !== 1'b0 || decision_log[first].expected_drop !== 1'b0)
      outcome = "original dropped, expected forward";
    if (record.drop !== 1'b1)
      outcome = {outcome, outcome == "" ? "" : ", ",
                 $sformatf("copy at age %0d forwarded, expected drop", RESET_AGE)};
    if (aged_early !== 16'd0)
      outcome = {outcome, outcome == "" ? "" : ", ",
                 $sformatf("AGED_COUNT %0d just after the copy's decision, expected 0", aged_early)};
    for (int index = 0; index < 4; index++)
      if (counts[index] !== expected[index])
        outcome = {outcome, outcome == "" ? "" : ", ",
                   $sformatf("%s %0d, expected %0d", counters[index], counts[index], expected[index])};
    problems = outcome == "" ? "" : {name, ": ", outcome};
  endtask

  // Each port returns from reset once, and the control repeats the first trial without the reset.
  task automatic test_reset_copies();
    int    returning [RESET_TRIALS] = '{2, 0, 3, 1, 2};
    int    sending [RESET_TRIALS] = '{1, 3, 0, 2, 1};
    int    banks [RESET_TRIALS] = '{0, 3, 5, 6, 1};
    bit    resets [RESET_TRIALS] = '{1, 1, 1, 1, 0};
    string problems;
    string summary;

    tally_decisions = 1'b1;
    ring_write(0, TOP_WINDOW, 16'(RESET_WINDOW));
    settle_configuration();
    summary = "";
    foreach (returning[trial]) begin
      reset_copy_trial(trial, returning[trial], sending[trial], banks[trial], resets[trial], problems);
      if (problems != "") summary = {summary, summary == "" ? "" : "; ", problems};
    end

    saturation_core_reset('0);
    ring_write(0, TOP_WINDOW, 16'h0040);
    settle_configuration();
    tally_decisions = 1'b0;
    if (summary != "") fail({"reset_copies: ", summary});
  endtask

  // HOLD LATENCY
  // Copies of a few tags in three buckets of one bank keep the ager's bank busy, so its hold
  // rises again and again while every port is saturated.
  localparam int DECISION_LATENCY = 8;
  localparam int HOLD_TAGS = 10;
  localparam int HOLD_PACKETS = 6000;

  packet_t     hold_pool [$];
  bit          measure_latency = 1'b0;
  longint      latency_cycle = 0;
  logic [15:0] merged_handle [PORTS][$];
  longint      merged_cycle [PORTS][$];
  longint      merged_pops = 0;
  longint      latency_decisions = 0;
  longint      latency_over = 0;
  longint      latency_longest = 0;
  longint      latency_first = -1;
  longint      latency_last = -1;
  string       latency_worst = "";

  // The merge's pops reach the package through the probe in tb/dedup_merge_probe.sv. Pops and
  // decisions are both sampled at the core edge, so the latency counts whole cycles from the pop
  // to the transfer.
  always @(posedge core_clk) begin
    latency_cycle++;
    if (measure_latency) begin
      for (int port = 0; port < PORTS; port++)
        if (merge_pop[port] === 1'b1) begin
          merged_handle[port].push_back(merge_head_handle[port]);
          merged_cycle[port].push_back(latency_cycle);
          merged_pops++;
        end
      if (dec_valid === 1'b1 && dec_ready) begin
        int port;
        longint latency;
        port = int'(dec_port);
        if (merged_handle[port].size() == 0) begin
          if (merged_pops == 0)
            fail($sformatf("hold_latency: decision port %0d handle %h before any pop from the merge probe, so tb/dedup_merge_probe.sv is not compiled in",
                           port, dec_handle));
          else
            fail($sformatf("hold_latency: decision port %0d handle %h without a merge", port, dec_handle));
        end else begin
          if (merged_handle[port][0] != dec_handle)
            fail($sformatf("hold_latency: decision port %0d handle %h, merged handle %h", port, dec_handle,
                           merged_handle[port][0]));
          void'(merged_handle[port].pop_front());
          latency = latency_cycle - merged_cycle[port].pop_front();
          latency_decisions++;
          if (latency_first < 0) latency_first = latency_cycle;
          latency_last = latency_cycle;
          if (latency > DECISION_LATENCY) begin
            latency_over++;
            if (latency_over <= 5)
              $display("hold_latency: port %0d handle %h merged at cycle %0d, decided %0d core cycles later",
                       port, dec_handle, latency_cycle - latency, latency);
          end
          if (latency > latency_longest) begin
            latency_longest = latency;
            latency_worst = $sformatf("port %0d handle %h", port, dec_handle);
          end
        end
      end
    end
  end

  task automatic pick_hold_pool();
    int buckets [3];
    int taken [3] = '{0, 0, 0};
    hold_pool.delete();
    while (hold_pool.size() < HOLD_TAGS) begin
      packet_t packet;
      int bucket;
      packet = shape_packet({$urandom, $urandom}, random_length(60, 64));
      bucket = int'(packet_signature(packet) & 64'h3FF);
      if (hold_pool.size() == 0) buckets = '{bucket, bucket ^ 'h001, bucket ^ 'h012};
      foreach (buckets[slot])
        if (bucket == buckets[slot] && taken[slot] < 4) begin
          taken[slot]++;
          hold_pool.push_back(packet);
        end
    end
    $display("hold_latency: %0d tags in buckets %h, %h and %h of bank %0d", HOLD_TAGS, buckets[0],
             buckets[1], buckets[2], buckets[0] >> 7);
  endtask

  task automatic feed_hold_pool(int port, int count);
    for (int index = 0; index < count; index++) begin
      while (port_queue[port].size() >= 4) #1;
      port_queue[port].push_back(copy_of(hold_pool[$urandom % hold_pool.size()]));
    end
  endtask

  task automatic test_hold_latency();
    logic [15:0] late;
    longint decisions_before;
    longint stalls_before [PORTS];
    longint idle;
    string problems;

    saturation_core_reset('0);
    pick_hold_pool();
    for (int port = 0; port < PORTS; port++) stalls_before[port] = stall_cycles[port];
    for (int port = 0; port < PORTS; port++) begin
      merged_handle[port].delete();
      merged_cycle[port].delete();
    end
    merged_pops = 0;
    measure_latency = 1'b1;
    decisions_before = decisions;
    fork
      feed_hold_pool(0, HOLD_PACKETS / PORTS);
      feed_hold_pool(1, HOLD_PACKETS / PORTS);
      feed_hold_pool(2, HOLD_PACKETS / PORTS);
      feed_hold_pool(3, HOLD_PACKETS / PORTS);
    join
    drain();
    measure_latency = 1'b0;
    if (latency_decisions != HOLD_PACKETS || decisions - decisions_before != HOLD_PACKETS)
      fail($sformatf("hold_latency: %0d decisions timed and %0d checked, expected %0d", latency_decisions,
                     decisions - decisions_before, HOLD_PACKETS));
    for (int port = 0; port < PORTS; port++)
      if (stall_cycles[port] == stalls_before[port])
        fail($sformatf("hold_latency: port %0d never stalled, so the merge was not saturated", port));
    idle = latency_last - latency_first + 1 - latency_decisions;
    $display("FIGURE hold_latency_longest_cycles %0d", latency_longest);
    $display("FIGURE hold_latency_idle_cycles %0d", idle);

    #300;
    ring_read(0, TOP_LATE_COUNT, late);
    $display("hold_latency: %0d decisions, %0d more than %0d core cycles after their merge, longest %0d (%s), %0d cycles without a decision, LATE_COUNT %0d",
             latency_decisions, latency_over, DECISION_LATENCY, latency_longest, latency_worst, idle, late);
    problems = "";
    if (latency_over > 0)
      problems = $sformatf("%0d of %0d decisions came more than %0d core cycles after their merge, longest %0d (%s)",
                           latency_over, latency_decisions, DECISION_LATENCY, latency_longest, latency_worst);
    if (late !== 16'h0000)
      problems = {problems, problems == "" ? "" : "; ", $sformatf("LATE_COUNT reads %0d at rest, expected 0", late)};
    if (problems != "") fail({"hold_latency: ", problems});
    check_counts(1'b0);
  endtask

  // MAIN
  initial begin
    crc_setup();
    table_clear();
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("case=%s", case_name)) test_name = {"case ", case_name};
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (test_name == "saturation") watchdog_ns = 3000000.0;   // about a millisecond of traffic
    if (test_name == "late_copies") watchdog_ns = 200000.0;
    if (test_name == "reset_copies") watchdog_ns = 400000.0;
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
        "ring": begin
          test_ring_reset_counters();
          test_ring();
        end
        "random": test_random();
        "ring_reset_counters": test_ring_reset_counters();
        "saturation": test_saturation();
        "late_copies": test_late_copies();
        "reset_copies": test_reset_copies();
        "hold_latency": test_hold_latency();
        default: fail($sformatf("no test named %s", test_name));
      endcase

    drain();
    $display("decisions %0d, drops %0d, simulated %0.0f ns", decisions, drops, $realtime);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
