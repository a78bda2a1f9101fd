// Partition registers on the ring and their crossings to the port side.
module dedup_port_registers (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        port_clk,
  input  logic        port_reset,
  input  logic        port_reset_request_raw,   // asynchronous, either reset of the port side
  input  logic [15:0] packet_count,
  input  logic [15:0] stall_count,
  output logic [3:0]  mask_control,
  output logic        config_received,

  input  logic        port_present      // core_clk
);

  localparam logic [10:0] ADDRESS_MASK_CTRL    = 11'h000;
  localparam logic [10:0] ADDRESS_PORT_STATUS  = 11'h001;
  localparam logic [10:0] ADDRESS_PACKET_COUNT = 11'h002;
  localparam logic [10:0] ADDRESS_STALL_COUNT  = 11'h003;
  localparam logic [3:0]  MASK_CTRL_DEFAULT    = 4'hF;

  logic        reg_write;
  logic [10:0] reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;

  logic [3:0]  mask_control_q;
  logic [1:0]  status_seen;
  logic [31:0] counters;
  logic [3:0]  config_word;
  logic        config_valid;

  // RING NODE
  dedup_ring_node u_ring_node (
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

  // REGISTER FILE
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      mask_control_q <= MASK_CTRL_DEFAULT;
    end else if (reg_write & (reg_address == ADDRESS_MASK_CTRL)) begin
      mask_control_q <= reg_write_data[3:0];
    end
  end

  dedup_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (ring_clk),
    .d   ({port_present, port_reset}),
    .q   (status_seen)
  );

  always_comb begin
    case (reg_address)
      ADDRESS_MASK_CTRL:    reg_read_data = {12'd0, mask_control_q};
      ADDRESS_PORT_STATUS:  reg_read_data = {14'd0, status_seen[1], ~status_seen[0]};
      ADDRESS_PACKET_COUNT: reg_read_data = counters[31:16];
      ADDRESS_STALL_COUNT:  reg_read_data = counters[15:0];
      default:              reg_read_data = '0;
    endcase
  end

  // CONFIGURATION CROSSING
  // The port side keeps its own copy, so a ring reset that clears the
  // crossing leaves the mask in use until the default arrives. The ring side
  // keeps its copy of the counters through a ring reset.
  dedup_bundle_sync #(
    .WIDTH        (4),
    .RETURN_WIDTH (32),
    .KEEP_RETURN  (1'b1)
  ) u_config_sync (
    .source_clk              (ring_clk),
    .source_reset            (ring_reset),
    .source_data             (mask_control_q),
    .source_return           (counters),
    .source_return_valid     (),
    .destination_clk         (port_clk),
    .destination_reset       (port_reset),
    .destination_reset_request (port_reset_request_raw),
    .destination_data        (config_word),
    .destination_valid       (config_valid),
    .destination_return_data ({packet_count, stall_count})
  );

  always_ff @(posedge port_clk) begin
    if (port_reset) begin
      mask_control <= MASK_CTRL_DEFAULT;
      config_received <= 1'b0;
    end else if (config_valid) begin
      mask_control <= config_word;
      config_received <= 1'b1;
    end
  end

endmodule
