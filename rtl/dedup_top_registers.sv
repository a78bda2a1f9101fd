// Top ring node, ring registers, and their crossing to and from core_clk.
module dedup_top_registers (
  // RING
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // CORE
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_reset_request_raw,   // asynchronous
  output logic [13:0] window,
  output logic [3:0]  port_enable,
  output logic [15:0] watchdog_limit,
  output logic        configured,        // first configuration word taken
  input  logic        lookup_event,
  input  logic        drop_event,
  input  logic        late_event,
  input  logic [2:0]  aged_event,
  input  logic        table_ready,
  input  logic [3:0]  port_absent
);

  localparam logic [10:0] ADDRESS_WINDOW = 11'h000;
  localparam logic [10:0] ADDRESS_PORT_ENABLE = 11'h001;
  localparam logic [10:0] ADDRESS_WATCHDOG = 11'h002;
  localparam logic [10:0] ADDRESS_LOOKUP_COUNT = 11'h003;
  localparam logic [10:0] ADDRESS_DROP_COUNT = 11'h004;
  localparam logic [10:0] ADDRESS_LATE_COUNT = 11'h005;
  localparam logic [10:0] ADDRESS_AGED_COUNT = 11'h006;
  localparam logic [10:0] ADDRESS_TOP_STATUS = 11'h007;

  localparam logic [13:0] DEFAULT_WINDOW = 14'h0040;
  localparam logic [3:0]  DEFAULT_PORT_ENABLE = 4'hF;
  localparam logic [15:0] DEFAULT_WATCHDOG = 16'h0100;

  localparam int CONFIG_BITS = 34;
  localparam int STATUS_BITS = 69;

  logic                   reg_write;
  logic [10:0]            reg_address;
  logic [15:0]            reg_write_data;
  logic [15:0]            reg_read_data;
  logic [13:0]            ring_window;
  logic [3:0]             ring_port_enable;
  logic [15:0]            ring_watchdog;
  logic [CONFIG_BITS-1:0] ring_config;
  logic [STATUS_BITS-1:0] ring_status;
  logic [CONFIG_BITS-1:0] core_config;
  logic                   core_config_valid;
  logic [STATUS_BITS-1:0] core_status;
  logic [15:0]            lookup_count;
  logic [15:0]            drop_count;
  logic [15:0]            late_count;
  logic [15:0]            aged_count;
  logic [15:0]            top_status;

  // RING NODE (HOP 0)
  dedup_ring_node u_node (
    .clk            (ring_clk),
    .reset          (ring_reset),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  // RING REGISTERS
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_window <= DEFAULT_WINDOW;
      ring_port_enable <= DEFAULT_PORT_ENABLE;
      ring_watchdog <= DEFAULT_WATCHDOG;
    end else if (reg_write) begin
      case (reg_address)
        ADDRESS_WINDOW: ring_window <= reg_write_data[13:0];
        ADDRESS_PORT_ENABLE: ring_port_enable <= reg_write_data[3:0];
        ADDRESS_WATCHDOG: ring_watchdog <= reg_write_data;
        default: ;
      endcase
    end
  end

  assign top_status = {8'd0, ring_status[68:65], 3'd0, ring_status[64]};

  always_comb begin
    case (reg_address)
      ADDRESS_WINDOW: reg_read_data = {2'd0, ring_window};
      ADDRESS_PORT_ENABLE: reg_read_data = {12'd0, ring_port_enable};
      ADDRESS_WATCHDOG: reg_read_data = ring_watchdog;
      ADDRESS_LOOKUP_COUNT: reg_read_data = ring_status[15:0];
      ADDRESS_DROP_COUNT: reg_read_data = ring_status[31:16];
      ADDRESS_LATE_COUNT: reg_read_data = ring_status[47:32];
      ADDRESS_AGED_COUNT: reg_read_data = ring_status[63:48];
      ADDRESS_TOP_STATUS: reg_read_data = top_status;
      default: reg_read_data = 16'd0;
    endcase
  end

  // CROSSING
  // Configuration goes to core_clk on the request and the counters and
  // status come back on the acknowledge of the same running handshake. The
  // ring side keeps its copy of them through a ring reset.
  assign ring_config = {ring_watchdog, ring_port_enable, ring_window};
  assign core_status = {port_absent, table_ready, aged_count, late_count, drop_count, lookup_count};

  dedup_bundle_sync #(
    .WIDTH        (CONFIG_BITS),
    .RETURN_WIDTH (STATUS_BITS),
    .KEEP_RETURN  (1'b1)
  ) u_crossing (
    .source_clk              (ring_clk),
    .source_reset            (ring_reset),
    .source_data             (ring_config),
    .source_return           (ring_status),
    .source_return_valid     (),
    .destination_clk         (core_clk),
    .destination_reset       (core_reset),
    .destination_reset_request (core_reset_request_raw),
    .destination_data        (core_config),
    .destination_valid       (core_config_valid),
    .destination_return_data (core_status)
  );

  // CORE CONFIGURATION
  // The core keeps its own copy, so a ring reset changes the configuration
  // only when the defaults arrive and traffic is not disturbed meanwhile.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      configured <= 1'b0;
      window <= DEFAULT_WINDOW;
      port_enable <= DEFAULT_PORT_ENABLE;
      watchdog_limit <= DEFAULT_WATCHDOG;
    end else if (core_config_valid) begin
      configured <= 1'b1;
      {watchdog_limit, port_enable, window} <= core_config;
    end
  end

  // COUNTERS
  // LOOKUP_COUNT wraps, since it is read as a rate. DROP_COUNT, LATE_COUNT and AGED_COUNT saturate: each holds at
  // 0xFFFF until the core domain's reset clears it, and AGED_COUNT takes 0xFFFF when its sum would pass it.
  logic [16:0] aged_sum;

  assign aged_sum = {1'b0, aged_count} + {14'd0, aged_event};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lookup_count <= 16'd0;
    end else if (lookup_event) begin
      lookup_count <= lookup_count + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      drop_count <= 16'd0;
    end else if (drop_event & ~&drop_count) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      late_count <= 16'd0;
    end else if (late_event & ~&late_count) begin
      late_count <= late_count + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      aged_count <= 16'd0;
    end else if (aged_event != 3'd0) begin
      aged_count <= aged_sum[16] ? 16'hFFFF : aged_sum[15:0];
    end
  end

endmodule
