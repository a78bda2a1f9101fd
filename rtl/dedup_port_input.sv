// Input register of the port stream with a registered ready.
module dedup_port_input #(
  parameter int HASH_LANES = 8,
  parameter int GROUPS     = (8 + HASH_LANES - 1) / HASH_LANES,
  parameter int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  reset_request,
  input  logic                  admit,            // configured and core side ready
  input  logic                  queue_room,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [1023:0]         in_data,
  input  logic                  in_sop,
  input  logic                  in_eop,
  input  logic [6:0]            in_empty,
  input  logic [6:0]            in_l3_offset,
  input  logic [6:0]            in_l4_offset,
  input  logic [3:0]            in_hdr_kind,

  output logic                  sop_accept,
  output logic                  beat_valid_q,
  output logic [GROUP_BITS-1:0] group_q,
  output logic                  first_group,
  output logic                  last_group,
  output logic [1023:0]         beat_data_q,
  output logic                  beat_sop_q,
  output logic                  beat_second_q,    // second beat of its packet
  output logic                  beat_eop_q,
  output logic [6:0]            beat_empty_q,
  output logic [6:0]            l3_offset_q,
  output logic [6:0]            l4_offset_q,
  output logic [3:0]            hdr_kind_q,
  output logic [15:0]           stall_count_q
);

  logic accept;
  logic take;
  logic in_packet_q;
  logic group_ready;
  logic stall_q;

  assign accept = in_valid & in_ready;
  assign sop_accept = accept & in_sop;

  // PACKET FRAMING
  // After a reset the MAC can resume in the middle of a packet. Such beats
  // are accepted and dropped until the next SOP.
  assign take = accept & (in_sop | in_packet_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet_q <= 1'b0;
    end else if (accept) begin
      in_packet_q <= (in_sop | in_packet_q) & ~in_eop;
    end
  end

  // GROUP SEQUENCE
  assign first_group = group_q == '0;
  assign last_group = group_q == GROUP_BITS'(GROUPS - 1);

  // A beat stays in the register for one cycle per group of lanes, so ready
  // is planned one cycle ahead: it is high only when the register will be
  // on its last group, or empty, at the next edge.
  always_comb begin
    if (take) begin
      group_ready = GROUPS == 1;
    end else if (beat_valid_q & ~last_group) begin
      group_ready = group_q == GROUP_BITS'(GROUPS - 2);
    end else begin
      group_ready = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
      group_q <= '0;
    end else if (take) begin
      beat_valid_q <= 1'b1;
      group_q <= '0;
    end else if (beat_valid_q & ~last_group) begin
      group_q <= group_q + 1'b1;
    end else begin
      beat_valid_q <= 1'b0;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (reset_request | reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= admit & queue_room & group_ready;
    end
  end

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_sop_q <= 1'b0;
    end else if (take) begin
      beat_sop_q <= in_sop;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_second_q <= ~in_sop & beat_sop_q;
      beat_eop_q <= in_eop;
      beat_empty_q <= in_empty;
      beat_data_q <= in_data;
    end
  end

  // HEADER OFFSETS
  always_ff @(posedge clk) begin
    if (sop_accept) begin
      l3_offset_q <= in_l3_offset;
      l4_offset_q <= in_l4_offset;
      hdr_kind_q <= in_hdr_kind;
    end
  end

  // STALL COUNT
  // The count saturates: it holds at 0xFFFF until the port domain's reset clears it.
  always_ff @(posedge clk) begin
    if (reset) begin
      stall_q <= 1'b0;
      stall_count_q <= '0;
    end else begin
      stall_q <= in_valid & ~in_ready;
      if (stall_q & ~&stall_count_q) begin
        stall_count_q <= stall_count_q + 16'd1;
      end
    end
  end

endmodule
