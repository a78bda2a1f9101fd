// Core side of the partition: queue reads, prefetch, credits and the watermark towards the top.
module dedup_port_core_side (
  input  logic        clk,
  input  logic        reset,
  input  logic [55:0] word,               // {rows written, watermark} from the port side
  input  logic        word_valid,
  output logic [7:0]  read_pointer_q,
  output logic        read_enable_q,
  output logic [6:0]  read_address_q,
  input  logic [63:0] read_signature,
  input  logic [63:0] read_meta,

  input  logic        desc_credit,
  output logic        desc_valid,
  output logic [63:0] desc_signature,
  output logic [47:0] desc_timestamp,
  output logic [15:0] desc_handle,
  output logic        wmark_valid,
  output logic [47:0] wmark_time,
  output logic        port_present
);

  localparam logic [3:0] CREDITS = 4'd8;

  logic [7:0]   written;
  logic [47:0]  word_watermark;
  logic         word_seen_q;

  logic         credit_q;
  logic [3:0]   credits_q;
  logic         credit_available;

  logic         reading_q;        // read data arrives at the next edge
  logic [1:0]   count_q;          // prefetch entries
  logic [127:0] entry0_q;
  logic [127:0] entry1_q;
  logic [127:0] read_entry;
  logic [2:0]   committed;
  logic         send;
  logic         issue;
  logic         pop;
  logic         push;

  logic [7:0]   sent_q;
  logic         all_sent;
  logic         head_known;
  logic [47:0]  head_time;

  logic [3:0]   present_count_q;

  assign written = word[55:48];
  assign word_watermark = word[47:0];
  assign read_entry = {read_signature, read_meta};

  // CREDITS
  // The registered pulse is used at once so that the credit loop stays at
  // its counted length.
  assign credit_available = (credits_q != 4'd0) | credit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
      credits_q <= CREDITS;
    end else begin
      credit_q <= desc_credit;
      if (send != credit_q) begin
        credits_q <= send ? credits_q - 4'd1 : credits_q + 4'd1;
      end
    end
  end

  // SEND AND READ
  // Reads in flight and prefetch entries together never exceed two, so a
  // read is issued only when its data will have a place.
  assign send = port_present & credit_available & ((count_q != 2'd0) | reading_q);
  assign committed = {1'b0, count_q} + {2'd0, read_enable_q} + {2'd0, reading_q} - {2'd0, send};
  assign issue = (read_pointer_q != written) & (committed <= 3'd1);
  assign pop = send & (count_q != 2'd0);
  assign push = reading_q & ~(send & (count_q == 2'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable_q <= 1'b0;
      reading_q <= 1'b0;
      read_pointer_q <= '0;
      count_q <= '0;
      sent_q <= '0;
      word_seen_q <= 1'b0;
    end else begin
      read_enable_q <= issue;
      reading_q <= read_enable_q;
      if (issue) begin
        read_pointer_q <= read_pointer_q + 8'd1;
      end
      if (push != pop) begin
        count_q <= push ? count_q + 2'd1 : count_q - 2'd1;
      end
      if (send) begin
        sent_q <= sent_q + 8'd1;
      end
      if (word_valid) begin
        word_seen_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address_q <= read_pointer_q[6:0];
    end
  end

  // PREFETCH
  always_ff @(posedge clk) begin
    if ((pop & ((count_q == 2'd2) | push)) | (push & (count_q == 2'd0))) begin
      entry0_q <= (pop & (count_q == 2'd2)) ? entry1_q : read_entry;
    end
    if (push & (((count_q == 2'd1) & ~pop) | ((count_q == 2'd2) & pop))) begin
      entry1_q <= read_entry;
    end
  end

  // DESCRIPTOR OUTPUTS
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      {desc_signature, desc_timestamp, desc_handle} <= (count_q != 2'd0) ? entry0_q : read_entry;
    end
  end

  // WATERMARK
  // The handshake watermark is used only once every descriptor it covers has
  // been sent. Otherwise the next unsent descriptor sets it when that one is
  // in a prefetch register, and else it holds.
  assign all_sent = word_seen_q & ((sent_q + {7'd0, send}) == written);
  assign head_known = (send & (count_q == 2'd2)) | (~send & (count_q != 2'd0));
  assign head_time = send ? entry1_q[63:16] : entry0_q[63:16];

  always_ff @(posedge clk) begin
    if (reset) begin
      wmark_valid <= 1'b0;
      wmark_time <= '0;
    end else if (all_sent | head_known) begin
      wmark_valid <= 1'b1;
      wmark_time <= all_sent ? word_watermark : head_time;
    end
  end

  // PRESENCE
  // Held low for 16 cycles after reset, longer than the credit round trip.
  always_ff @(posedge clk) begin
    if (reset) begin
      present_count_q <= '0;
      port_present <= 1'b0;
    end else if (~port_present) begin
      present_count_q <= present_count_q + 4'd1;
      port_present <= present_count_q == 4'd15;
    end
  end

endmodule
