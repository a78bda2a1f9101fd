// Field mask: zeroes the bytes that differ between copies of a packet.
module dedup_port_field_mask #(
  parameter int HASH_LANES = 8,
  parameter int GROUPS     = (8 + HASH_LANES - 1) / HASH_LANES,
  parameter int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic [3:0]                  mask_control,   // MASK_CTRL
  input  logic                        beat_valid,
  input  logic [GROUP_BITS-1:0]       group,
  input  logic                        first_group,
  input  logic                        last_group,
  input  logic [1023:0]               beat_data,
  input  logic                        beat_sop,
  input  logic                        beat_second,
  input  logic                        beat_eop,
  input  logic [6:0]                  beat_empty,
  input  logic [6:0]                  l3_offset,
  input  logic [6:0]                  l4_offset,
  input  logic [3:0]                  hdr_kind,

  output logic                        mask_valid_q,
  output logic                        mask_first_q,
  output logic                        mask_last_q,
  output logic                        mask_sop_q,
  output logic                        mask_eop_q,
  output logic [6:0]                  mask_empty_q,
  output logic [HASH_LANES*128-1:0]   masked_q
);

  // The first group is padded with zero chunks at its front when 8 is not a
  // multiple of the lane count. Leading zeros add nothing to the contribution.
  localparam int PAD = GROUPS * HASH_LANES - 8;

  logic [127:0]                l3_hit;
  logic [127:0]                l4_hit;
  logic [127:0]                keep;
  logic [HASH_LANES*128-1:0]   lane_data;
  logic [HASH_LANES*16-1:0]    lane_keep;
  logic [HASH_LANES*128-1:0]   lane_masked;

  // Header bytes l3 + offset and l4 + offset reach at most byte 16 of the
  // second beat, so each one is a single compare against the latched offset.
  function automatic logic header_byte(input logic [127:0] hit, input int offset, input int position,
                                       input logic first_beat, input logic second_beat);
    if (position >= offset) begin
      return first_beat & hit[position - offset];
    end
    return second_beat & hit[position + 128 - offset];
  endfunction

  // OFFSET DECODE
  always_comb begin
    for (int value = 0; value < 128; value++) begin
      l3_hit[value] = l3_offset == 7'(value);
      l4_hit[value] = l4_offset == 7'(value);
    end
  end

  // BYTE MASK
  always_comb begin
    for (int position = 0; position < 128; position++) begin
      logic ttl;
      logic ip_checksum;
      logic l4_checksum;
      logic vlan;
      logic past_end;
      ttl = (hdr_kind[0] & header_byte(l3_hit, 8, position, beat_sop, beat_second))
          | (hdr_kind[1] & header_byte(l3_hit, 7, position, beat_sop, beat_second));
      ip_checksum = hdr_kind[0] & (header_byte(l3_hit, 10, position, beat_sop, beat_second)
                                 | header_byte(l3_hit, 11, position, beat_sop, beat_second));
      l4_checksum = (hdr_kind[2] & (header_byte(l4_hit, 16, position, beat_sop, beat_second)
                                  | header_byte(l4_hit, 17, position, beat_sop, beat_second)))
                  | (hdr_kind[3] & (header_byte(l4_hit, 6, position, beat_sop, beat_second)
                                  | header_byte(l4_hit, 7, position, beat_sop, beat_second)));
      vlan = beat_sop & (position >= 12) & (l3_offset >= 7'd18) & ({1'b0, l3_offset} >= 8'(position + 3));
      past_end = beat_eop & ({1'b0, beat_empty} >= 8'(128 - position));
      keep[position] = ~((mask_control[0] & ttl)
                       | (mask_control[1] & ip_checksum)
                       | (mask_control[2] & l4_checksum)
                       | (mask_control[3] & vlan)
                       | past_end);
    end
  end

  // LANE SELECT
  always_comb begin
    lane_data = '0;
    lane_keep = '0;
    for (int lane = 0; lane < HASH_LANES; lane++) begin
      for (int index = 0; index < GROUPS; index++) begin
        int chunk;
        chunk = index * HASH_LANES + lane - PAD;
        if (chunk >= 0 && chunk < 8 && (GROUPS == 1 || group == GROUP_BITS'(index))) begin
          lane_data[lane*128 +: 128] = beat_data[chunk*128 +: 128];
          lane_keep[lane*16 +: 16] = keep[chunk*16 +: 16];
        end
      end
    end
  end

  always_comb begin
    for (int position = 0; position < HASH_LANES * 16; position++) begin
      lane_masked[position*8 +: 8] = lane_data[position*8 +: 8] & {8{lane_keep[position]}};
    end
  end

  // MASK REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      mask_valid_q <= 1'b0;
    end else begin
      mask_valid_q <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      mask_first_q <= first_group;
      mask_last_q <= last_group;
      mask_sop_q <= beat_sop;
      mask_eop_q <= beat_eop;
      mask_empty_q <= beat_empty;
      masked_q <= lane_masked;
    end
  end

endmodule
