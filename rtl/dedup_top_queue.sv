// Eight-entry descriptor queue of one port at the merge, with its bound lookahead.
module dedup_top_queue (
  input  logic        clk,
  input  logic        reset,

  // LINK STAGES
  input  logic        stage1_valid,
  input  logic [47:0] stage1_timestamp,
  input  logic [47:0] stage1_wmark_time,
  input  logic        stage2_valid,
  input  logic [63:0] stage2_signature,
  input  logic [47:0] stage2_timestamp,
  input  logic [15:0] stage2_handle,
  input  logic        stage2_wmark_valid,
  input  logic [47:0] stage2_wmark_time,
  input  logic        stage2_present,

  // MERGE
  input  logic        pop,
  output logic        nonempty,
  output logic [63:0] head_signature,
  output logic [47:0] head_timestamp,
  output logic [15:0] head_handle,
  output logic        wmark_valid,
  output logic [47:0] wmark_time,
  output logic [47:0] stay_time,     // bound next cycle without a pop now
  output logic [47:0] next_time      // bound next cycle after a pop now
);

  logic [63:0] entry_signature [8];
  logic [47:0] entry_timestamp [8];
  logic [15:0] entry_handle [8];
  logic [7:0]  head_select;       // one-hot read pointers of the first three entries
  logic [7:0]  second_select;
  logic [7:0]  third_select;
  logic [2:0]  write_pointer;
  logic [7:0]  filled;            // thermometer count, at most eight by the credits

  logic        flush;
  logic        push;
  logic [47:0] entry1_timestamp;
  logic [47:0] entry2_timestamp;
  logic        count_ge1;
  logic        count_ge2;
  logic        count_ge3;
  logic [47:0] ahead_bound;
  logic [47:0] hold_head0;
  logic [47:0] hold_head1;
  logic        hold_ge1;
  logic        hold_ge2;
  logic [47:0] hold_stay;
  logic [47:0] hold_next;
  logic [47:0] pop_head0;
  logic [47:0] pop_head1;
  logic        pop_ge1;
  logic        pop_ge2;
  logic [47:0] pop_stay;
  logic [47:0] pop_next;

  // Flush while the partition is absent; the link never delivers then
  assign flush = ~stage2_present;
  assign push = stage2_valid;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry_signature[write_pointer] <= stage2_signature;
      entry_timestamp[write_pointer] <= stage2_timestamp;
      entry_handle[write_pointer] <= stage2_handle;
    end
  end

  // The read side keeps one-hot pointers, so that the three entries the
  // lookahead reads come from and-or trees rather than pointer decoders.
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      head_select <= 8'b0000_0001;
      second_select <= 8'b0000_0010;
      third_select <= 8'b0000_0100;
      write_pointer <= 3'd0;
      filled <= 8'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        head_select <= {head_select[6:0], head_select[7]};
        second_select <= {second_select[6:0], second_select[7]};
        third_select <= {third_select[6:0], third_select[7]};
      end
      if (push & ~pop) begin
        filled <= {filled[6:0], 1'b1};
      end else if (pop & ~push) begin
        filled <= {1'b0, filled[7:1]};
      end
    end
  end

  always_comb begin
    head_signature = 64'd0;
    head_timestamp = 48'd0;
    head_handle = 16'd0;
    entry1_timestamp = 48'd0;
    entry2_timestamp = 48'd0;
    for (int entry = 0; entry < 8; entry++) begin
      head_signature = head_signature | (entry_signature[entry] & {64{head_select[entry]}});
      head_timestamp = head_timestamp | (entry_timestamp[entry] & {48{head_select[entry]}});
      head_handle = head_handle | (entry_handle[entry] & {16{head_select[entry]}});
      entry1_timestamp = entry1_timestamp | (entry_timestamp[entry] & {48{second_select[entry]}});
      entry2_timestamp = entry2_timestamp | (entry_timestamp[entry] & {48{third_select[entry]}});
    end
  end

  assign nonempty = filled[0];

  // WATERMARK AT THE MERGE
  // Loaded at the same edge as the push from stage 2, so the watermark seen
  // by the merge never passes a descriptor that is still in the stages.
  always_ff @(posedge clk) begin
    if (reset) begin
      wmark_valid <= 1'b0;
    end else begin
      wmark_valid <= stage2_wmark_valid;
    end
  end

  always_ff @(posedge clk) begin
    wmark_time <= stage2_wmark_time;
  end

  // BOUND LOOKAHEAD
  // The bound of the cycle after next is prepared for both outcomes of this
  // cycle's pop, so the merge compares registers only and pop selects late.
  assign count_ge1 = filled[0];
  assign count_ge2 = filled[1];
  assign count_ge3 = filled[2];
  assign ahead_bound = stage1_valid ? stage1_timestamp : stage1_wmark_time;

  assign hold_head0 = count_ge1 ? head_timestamp : stage2_timestamp;
  assign hold_head1 = count_ge2 ? entry1_timestamp : stage2_timestamp;
  assign hold_ge1 = count_ge1 | push;
  assign hold_ge2 = count_ge2 | (count_ge1 & push);
  assign hold_stay = hold_ge1 ? hold_head0 : ahead_bound;
  assign hold_next = hold_ge2 ? hold_head1 : ahead_bound;

  assign pop_head0 = count_ge2 ? entry1_timestamp : stage2_timestamp;
  assign pop_head1 = count_ge3 ? entry2_timestamp : stage2_timestamp;
  assign pop_ge1 = count_ge2 | push;
  assign pop_ge2 = count_ge3 | (count_ge2 & push);
  assign pop_stay = pop_ge1 ? pop_head0 : ahead_bound;
  assign pop_next = pop_ge2 ? pop_head1 : ahead_bound;

  always_ff @(posedge clk) begin
    if (flush) begin
      stay_time <= ahead_bound;
      next_time <= ahead_bound;
    end else if (pop) begin
      stay_time <= pop_stay;
      next_time <= pop_next;
    end else begin
      stay_time <= hold_stay;
      next_time <= hold_next;
    end
  end

endmodule
