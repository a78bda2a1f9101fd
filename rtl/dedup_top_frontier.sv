// Merge frontier (now), the hold after a jump of now, and late detection.
module dedup_top_frontier (
  input  logic        clk,
  input  logic        reset,

  // CANDIDATES FROM THE MERGE
  input  logic        frontier_valid,
  input  logic [47:0] frontier_time,
  input  logic        jump_request,      // a far head waits in issue_timestamp

  // RELEASED DESCRIPTORS
  input  logic        issue_valid,
  input  logic [47:0] issue_timestamp,

  output logic        now_valid,
  output logic [41:0] jump_threshold,
  output logic [15:0] now_units,
  output logic [41:0] now_time_units,    // now_time[47:6]
  output logic        hold,              // from the cycle that now steps
  output logic        table_flush,       // restarts the table clear after a wrap of the entry time
  output logic        late_event
);

  localparam logic [41:0] JUMP_UNITS = 42'd1024;
  localparam logic [41:0] WRAP_UNITS = 42'd32768;
  localparam logic [10:0] HOLD_CYCLES = 11'd2047;

  logic [47:0] now_time;
  logic [47:0] now_next;
  logic [10:0] hold_count;
  logic        holding;
  logic        wrap_jump;
  logic        flush_pending;
  logic [3:0]  flush_delay;
  logic        behind;
  logic [41:0] frontier_advance;      // units, for a step of the frontier
  logic [41:0] head_advance;          // units, for a far head from the merge
  logic        newer;
  logic        update;
  logic        jump;
  logic        lag_sign;
  logic        older;

  // NOW MOVES FORWARD ONLY
  // Bit 47 of the modular difference comes from a 47-bit compare.
  assign behind = frontier_time[47] ^ now_time[47] ^ (frontier_time[46:0] < now_time[46:0]);
  assign newer = ~behind & (frontier_time != now_time);
  assign update = jump_request | (frontier_valid & (newer | ~now_valid));
  assign now_next = jump_request ? issue_timestamp : frontier_time;

  always_ff @(posedge clk) begin
    if (reset) begin
      now_valid <= 1'b0;
      now_time <= 48'd0;
      jump_threshold <= JUMP_UNITS;
    end else if (update) begin
      now_valid <= 1'b1;
      now_time <= now_next;
      jump_threshold <= now_next[47:6] + JUMP_UNITS;
    end
  end

  assign now_units = now_time[21:6];
  assign now_time_units = now_time[47:6];

  // JUMP HOLD
  // A jump of more than 1024 units holds the merge for one full ager sweep
  // (2048 cycles), so no lookup reads an age that has wrapped. A far head
  // is caught by the merge before its release, a far watermark here after
  // the step. The first value after reset is no jump. Both distances are
  // formed in parallel and chosen afterwards.
  assign frontier_advance = frontier_time[47:6] - now_time[47:6];
  assign head_advance = issue_timestamp[47:6] - now_time[47:6];

  always_ff @(posedge clk) begin
    if (reset) begin
      jump <= 1'b0;
      wrap_jump <= 1'b0;
    end else begin
      jump <= jump_request | (update & now_valid & (frontier_advance > JUMP_UNITS));
      if (jump_request) begin
        wrap_jump <= head_advance >= WRAP_UNITS;
      end else begin
        wrap_jump <= update & now_valid & (frontier_advance >= WRAP_UNITS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      holding <= 1'b0;
      hold_count <= 11'd0;
    end else if (jump) begin
      holding <= 1'b1;
      hold_count <= HOLD_CYCLES;
    end else if (holding) begin
      if (hold_count == 11'd0) begin
        holding <= 1'b0;
      end else begin
        hold_count <= hold_count - 11'd1;
      end
    end
  end

  // The step itself already stops the merge, so no head of the new time
  // is released in the cycle before the hold starts.
  assign hold = jump | holding;

  // TABLE FLUSH
  // From 2^15 units on, the 16-bit entry times can wrap back into the
  // window, which the ager cannot see. The table is cleared instead, once
  // the lookups in flight have finished.
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
      flush_delay <= 4'd0;
      table_flush <= 1'b0;
    end else begin
      if (wrap_jump) begin
        flush_pending <= 1'b1;
        flush_delay <= 4'd0;
      end else if (flush_pending) begin
        flush_delay <= flush_delay + 4'd1;
        if (flush_delay == 4'd15) begin
          flush_pending <= 1'b0;
        end
      end
      table_flush <= flush_pending & (flush_delay >= 4'd12);
    end
  end

  // LATE DESCRIPTORS
  assign lag_sign = now_time[47] ^ issue_timestamp[47] ^ (now_time[46:0] < issue_timestamp[46:0]);
  assign older = ~lag_sign & (now_time != issue_timestamp);

  always_ff @(posedge clk) begin
    if (reset) begin
      late_event <= 1'b0;
    end else begin
      late_event <= issue_valid & now_valid & older;
    end
  end

endmodule
