// Descriptor writer: assembles each descriptor and tracks the queue and the watermark.
module dedup_port_descriptor_writer (
  input  logic        clk,
  input  logic        reset,
  input  logic        sop_accept,
  input  logic [47:0] in_timestamp,
  input  logic        signature_valid,
  input  logic [63:0] signature,
  input  logic [7:0]  read_pointer,      // rows freed by the core side

  output logic        queue_room,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_signature,
  output logic [63:0] write_meta,
  output logic [55:0] handshake_word,    // {rows written, watermark}
  output logic [15:0] packet_count
);

  // A packet holds an entry from its SOP until its descriptor is registered.
  // The pipeline from the input register to the contribution register has
  // four stages and each holds at most one packet.
  localparam int TIME_DEPTH = 4;

  logic [47:0] time_fifo_q [TIME_DEPTH];
  logic [2:0]  push_pointer_q;
  logic [2:0]  pop_pointer_q;
  logic [47:0] oldest_time;
  logic        fifo_empty;

  logic [7:0]  sop_count_q;
  logic [7:0]  occupancy;

  logic        desc_valid_q;
  logic [63:0] desc_signature_q;
  logic [47:0] desc_timestamp_q;
  logic [15:0] desc_handle_q;
  logic [15:0] handle_q;
  logic [7:0]  written_count;
  logic [47:0] watermark;

  // SOP TIMES
  always_ff @(posedge clk) begin
    if (reset) begin
      push_pointer_q <= '0;
      pop_pointer_q <= '0;
    end else begin
      if (sop_accept) begin
        push_pointer_q <= push_pointer_q + 3'd1;
      end
      if (signature_valid) begin
        pop_pointer_q <= pop_pointer_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sop_accept) begin
      time_fifo_q[push_pointer_q[1:0]] <= in_timestamp;
    end
  end

  assign oldest_time = time_fifo_q[pop_pointer_q[1:0]];
  assign fifo_empty = push_pointer_q == pop_pointer_q;

  // QUEUE ROOM
  // Every started packet will take an entry, so the check counts SOPs rather
  // than written descriptors. The flag is for the next cycle's beat.
  assign occupancy = sop_count_q - read_pointer;
  assign queue_room = sop_accept ? (~occupancy[7] & (occupancy[6:0] != 7'd127)) : ~occupancy[7];

  always_ff @(posedge clk) begin
    if (reset) begin
      sop_count_q <= '0;
    end else if (sop_accept) begin
      sop_count_q <= sop_count_q + 8'd1;
    end
  end

  // DESCRIPTOR REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_valid_q <= 1'b0;
      handle_q <= '0;
    end else begin
      desc_valid_q <= signature_valid;
      if (signature_valid) begin
        handle_q <= handle_q + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (signature_valid) begin
      desc_signature_q <= signature;
      desc_timestamp_q <= oldest_time;
      desc_handle_q <= handle_q;
    end
  end

  assign write_enable = desc_valid_q;
  assign write_address = desc_handle_q[6:0];
  assign write_signature = desc_signature_q;
  assign write_meta = {desc_timestamp_q, desc_handle_q};
  assign packet_count = handle_q;

  // WATERMARK
  // Both halves of the word describe the same cycle: a packet not yet counted
  // as written is either the pending descriptor, in the time FIFO, or starts
  // at the next edge or later with a time no older than in_timestamp.
  assign written_count = desc_valid_q ? desc_handle_q[7:0] : handle_q[7:0];

  always_comb begin
    if (desc_valid_q) begin
      watermark = desc_timestamp_q;
    end else if (!fifo_empty) begin
      watermark = oldest_time;
    end else begin
      watermark = in_timestamp;
    end
  end

  assign handshake_word = {written_count, watermark};

endmodule
