// Port partition: field mask, CRC-64 signature and descriptor queue for one mirror port.
module dedup_port #(
  parameter int HASH_LANES = 8
) (
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [1023:0] in_data,
  input  logic          in_sop,
  input  logic          in_eop,
  input  logic [6:0]    in_empty,
  input  logic [47:0]   in_timestamp,
  input  logic [6:0]    in_l3_offset,
  input  logic [6:0]    in_l4_offset,
  input  logic [3:0]    in_hdr_kind,
  input  logic          port_clk,
  input  logic          port_rst_n,
  input  logic          core_clk,
  input  logic          core_rst_n,
  output logic          desc_valid,
  output logic [63:0]   desc_signature,
  output logic [47:0]   desc_timestamp,
  output logic [15:0]   desc_handle,
  input  logic          desc_credit,
  output logic          wmark_valid,
  output logic [47:0]   wmark_time,
  output logic          port_present,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int GROUPS     = (8 + HASH_LANES - 1) / HASH_LANES;
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  logic                        port_reset_request;
  logic                        port_reset;
  logic                        core_reset;
  logic                        core_ready;
  logic                        ring_reset;

  logic [3:0]                  mask_control;
  logic                        config_received;

  logic                        queue_room;
  logic                        sop_accept;
  logic                        beat_valid;
  logic [GROUP_BITS-1:0]       group;
  logic                        first_group;
  logic                        last_group;
  logic [1023:0]               beat_data;
  logic                        beat_sop;
  logic                        beat_second;
  logic                        beat_eop;
  logic [6:0]                  beat_empty;
  logic [6:0]                  l3_offset;
  logic [6:0]                  l4_offset;
  logic [3:0]                  hdr_kind;
  logic [15:0]                 stall_count;

  logic                        mask_valid;
  logic                        mask_first;
  logic                        mask_last;
  logic                        mask_sop;
  logic                        mask_eop;
  logic [6:0]                  mask_empty;
  logic [HASH_LANES*128-1:0]   masked;
  logic [HASH_LANES-1:0][63:0] partials;

  logic                        sum_valid;
  logic                        sum_sop;
  logic                        sum_eop;
  logic [6:0]                  sum_empty;
  logic [63:0]                 contribution;

  logic                        signature_valid;
  logic [63:0]                 signature;

  logic [7:0]                  read_pointer;
  logic                        write_enable;
  logic [6:0]                  write_address;
  logic [63:0]                 write_signature;
  logic [63:0]                 write_meta;
  logic [55:0]                 handshake_word;
  logic [15:0]                 packet_count;

  logic                        read_enable;
  logic [6:0]                  read_address;
  logic [63:0]                 read_signature;
  logic [63:0]                 read_meta;
  logic [55:0]                 core_word;
  logic                        core_word_valid;
  logic [7:0]                  core_read_pointer;

  // RESETS
  dedup_port_reset_control u_reset_control (
    .port_clk           (port_clk),
    .port_rst_n         (port_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .port_reset_request (port_reset_request),
    .port_reset_q       (port_reset),
    .core_reset         (core_reset),
    .core_ready         (core_ready),
    .ring_reset         (ring_reset)
  );

  // REGISTERS
  dedup_port_registers u_registers (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .port_clk        (port_clk),
    .port_reset      (port_reset),
    .port_reset_request_raw (~port_rst_n | ~core_rst_n),
    .packet_count    (packet_count),
    .stall_count     (stall_count),
    .mask_control    (mask_control),
    .config_received (config_received),
    .port_present    (port_present)
  );

  // INPUT REGISTER
  dedup_port_input #(
    .HASH_LANES (HASH_LANES)
  ) u_input (
    .clk           (port_clk),
    .reset         (port_reset),
    .reset_request (port_reset_request),
    .admit         (config_received & core_ready),
    .queue_room    (queue_room),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_empty      (in_empty),
    .in_l3_offset  (in_l3_offset),
    .in_l4_offset  (in_l4_offset),
    .in_hdr_kind   (in_hdr_kind),
    .sop_accept    (sop_accept),
    .beat_valid_q  (beat_valid),
    .group_q       (group),
    .first_group   (first_group),
    .last_group    (last_group),
    .beat_data_q   (beat_data),
    .beat_sop_q    (beat_sop),
    .beat_second_q (beat_second),
    .beat_eop_q    (beat_eop),
    .beat_empty_q  (beat_empty),
    .l3_offset_q   (l3_offset),
    .l4_offset_q   (l4_offset),
    .hdr_kind_q    (hdr_kind),
    .stall_count_q (stall_count)
  );

  // FIELD MASK
  dedup_port_field_mask #(
    .HASH_LANES (HASH_LANES)
  ) u_field_mask (
    .clk          (port_clk),
    .reset        (port_reset),
    .mask_control (mask_control),
    .beat_valid   (beat_valid),
    .group        (group),
    .first_group  (first_group),
    .last_group   (last_group),
    .beat_data    (beat_data),
    .beat_sop     (beat_sop),
    .beat_second  (beat_second),
    .beat_eop     (beat_eop),
    .beat_empty   (beat_empty),
    .l3_offset    (l3_offset),
    .l4_offset    (l4_offset),
    .hdr_kind     (hdr_kind),
    .mask_valid_q (mask_valid),
    .mask_first_q (mask_first),
    .mask_last_q  (mask_last),
    .mask_sop_q   (mask_sop),
    .mask_eop_q   (mask_eop),
    .mask_empty_q (mask_empty),
    .masked_q     (masked)
  );

  // HASH LANES
  for (genvar lane = 0; lane < HASH_LANES; lane++) begin : g_lane
    dedup_port_hash_lane u_hash_lane (
      .clk       (port_clk),
      .enable    (mask_valid),
      .chunk     (masked[lane*128 +: 128]),
      .partial_q (partials[lane])
    );
  end

  // LANE COMBINE
  dedup_port_lane_combine #(
    .HASH_LANES (HASH_LANES)
  ) u_lane_combine (
    .clk            (port_clk),
    .reset          (port_reset),
    .mask_valid     (mask_valid),
    .mask_first     (mask_first),
    .mask_last      (mask_last),
    .mask_sop       (mask_sop),
    .mask_eop       (mask_eop),
    .mask_empty     (mask_empty),
    .partials       (partials),
    .beat_valid_q   (sum_valid),
    .beat_sop_q     (sum_sop),
    .beat_eop_q     (sum_eop),
    .beat_empty_q   (sum_empty),
    .contribution_q (contribution)
  );

  // CRC STATE
  dedup_port_crc_state u_crc_state (
    .clk             (port_clk),
    .beat_valid      (sum_valid),
    .beat_sop        (sum_sop),
    .beat_eop        (sum_eop),
    .beat_empty      (sum_empty),
    .contribution    (contribution),
    .signature_valid (signature_valid),
    .signature       (signature)
  );

  // DESCRIPTOR WRITER
  dedup_port_descriptor_writer u_descriptor_writer (
    .clk             (port_clk),
    .reset           (port_reset),
    .sop_accept      (sop_accept),
    .in_timestamp    (in_timestamp),
    .signature_valid (signature_valid),
    .signature       (signature),
    .read_pointer    (read_pointer),
    .queue_room      (queue_room),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_signature (write_signature),
    .write_meta      (write_meta),
    .handshake_word  (handshake_word),
    .packet_count    (packet_count)
  );

  // DESCRIPTOR QUEUE
  dedup_port_descriptor_queue u_descriptor_queue (
    .port_clk          (port_clk),
    .port_reset        (port_reset),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_signature   (write_signature),
    .write_meta        (write_meta),
    .handshake_word    (handshake_word),
    .read_pointer      (read_pointer),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_signature    (read_signature),
    .read_meta         (read_meta),
    .core_word         (core_word),
    .core_word_valid   (core_word_valid),
    .core_read_pointer (core_read_pointer)
  );

  // CORE SIDE
  dedup_port_core_side u_core_side (
    .clk            (core_clk),
    .reset          (core_reset),
    .word           (core_word),
    .word_valid     (core_word_valid),
    .read_pointer_q (core_read_pointer),
    .read_enable_q  (read_enable),
    .read_address_q (read_address),
    .read_signature (read_signature),
    .read_meta      (read_meta),
    .desc_credit    (desc_credit),
    .desc_valid     (desc_valid),
    .desc_signature (desc_signature),
    .desc_timestamp (desc_timestamp),
    .desc_handle    (desc_handle),
    .wmark_valid    (wmark_valid),
    .wmark_time     (wmark_time),
    .port_present   (port_present)
  );

endmodule
