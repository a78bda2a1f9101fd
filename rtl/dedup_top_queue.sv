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
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  count;

  logic        flush;
  logic        push;
  logic [2:0]  read_pointer_plus1;
  logic [2:0]  read_pointer_plus2;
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

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  assign nonempty = count != 4'd0;
  assign head_signature = entry_signature[read_pointer];
  assign head_timestamp = entry_timestamp[read_pointer];
  assign head_handle = entry_handle[read_pointer];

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
  assign read_pointer_plus1 = read_pointer + 3'd1;
  assign read_pointer_plus2 = read_pointer + 3'd2;
  assign entry1_timestamp = entry_timestamp[read_pointer_plus1];
  assign entry2_timestamp = entry_timestamp[read_pointer_plus2];
  assign count_ge1 = count >= 4'd1;
  assign count_ge2 = count >= 4'd2;
  assign count_ge3 = count >= 4'd3;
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
