// Background ager that clears table ways whose age has reached the window.
module dedup_lookup_ager (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic [15:0] now_units,
  input  logic [15:0] reference_units,  // oldest time that any port can still deliver
  input  logic [13:0] window,

  // LOOKUP BUCKETS IN L1 TO L5
  input  logic [5:1]  stage_valid,
  input  logic [5:1][9:0] stage_index,

  // TABLE ACCESS
  output logic        read_request,
  output logic [9:0]  read_index,
  input  logic [67:0] read_bucket,     // per way: {occupied, first-seen time}
  output logic        write_request,
  output logic [9:0]  write_index,
  output logic [3:0]  write_ways,
  output logic [2:0]  cleared_ways,

  // STARVATION GUARD
  output logic        hold
);

  logic [9:0]  pointer_q;
  logic [5:2]  visit_valid_q;
  logic [9:0]  visit_index_q [2:5];
  logic [5:2]  visit_early_q;
  logic [67:0] visit_bucket_q;
  logic [3:0]  visit_occupied_q;
  logic [15:0] visit_age_q [4];
  logic [3:0]  visit_ahead_q;
  logic        bank_busy;
  logic        early_match;
  logic        late_match;
  logic        cancel;
  logic [3:0]  stale;
  logic [5:2]  visit_held_q;
  logic [5:0]  wait_count_q;
  logic        visit_done;
  logic        hold_release;
  logic        hold_q;

  // A visit runs in the same pipeline slot as the lookup then in L1, on
  // another bank, so that lookup's L2 read and L6 write never meet it.
  assign bank_busy = stage_valid[1] & (stage_index[1][9:7] == pointer_q[9:7]);

  // CANCEL CHECKS
  // Lookups in L2 to L5 when the visit issues and in L1 to L4 when it writes
  // are every lookup whose table write falls after the visit's read and whose
  // read falls before or at the visit's write.
  always_comb begin
    early_match = 1'b0;
    late_match = 1'b0;
    for (int stage = 2; stage <= 5; stage++) begin
      early_match = early_match | (stage_valid[stage] & (stage_index[stage] == pointer_q));
    end
    for (int stage = 1; stage <= 4; stage++) begin
      late_match = late_match | (stage_valid[stage] & (stage_index[stage] == visit_index_q[5]));
    end
  end

  assign cancel = visit_valid_q[5] & (visit_early_q[5] | late_match);
  assign read_request = enable & ~bank_busy & ~cancel;
  assign read_index = pointer_q;

  // VISIT PIPELINE
  // A cancelled visit flushes the younger ones and is issued again, so
  // buckets are visited in order.
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_q <= 10'd0;
      visit_valid_q <= 4'b0000;
    end else if (cancel) begin
      pointer_q <= visit_index_q[5];
      visit_valid_q <= 4'b0000;
    end else begin
      if (read_request) begin
        pointer_q <= pointer_q + 10'd1;
      end
      visit_valid_q <= {visit_valid_q[4:2], read_request};
    end
  end

  always_ff @(posedge clk) begin
    visit_index_q[2] <= pointer_q;
    visit_early_q[2] <= early_match;
    visit_held_q[2] <= hold & hold_q;
    for (int stage = 3; stage <= 5; stage++) begin
      visit_index_q[stage] <= visit_index_q[stage-1];
      visit_early_q[stage] <= visit_early_q[stage-1];
      visit_held_q[stage] <= visit_held_q[stage-1];
    end
  end

  // STALE WAYS
  // A way is aged against the reference, which may trail now, so a way newer
  // than the reference is kept. A way that reads as newer than now is an
  // aliased entry and is cleared.
  always_ff @(posedge clk) begin
    if (visit_valid_q[3]) begin
      visit_bucket_q <= read_bucket;
    end
  end

  always_ff @(posedge clk) begin
    if (visit_valid_q[4]) begin
      for (int way = 0; way < 4; way++) begin
        visit_occupied_q[way] <= visit_bucket_q[17*way+16];
        visit_age_q[way] <= reference_units - visit_bucket_q[17*way +: 16];
        visit_ahead_q[way] <= now_units[15] ^ visit_bucket_q[17*way+15]
                              ^ (now_units[14:0] < visit_bucket_q[17*way +: 15]);
      end
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      stale[way] = visit_occupied_q[way]
                   & (visit_ahead_q[way] | (~visit_age_q[way][15] & (visit_age_q[way][14:0] >= {1'b0, window})));
    end
  end

  // WRITE
  assign write_request = visit_valid_q[5] & ~cancel & (|stale);
  assign write_index = visit_index_q[5];
  assign write_ways = stale & {4{write_request}};

  always_ff @(posedge clk) begin
    if (reset) begin
      cleared_ways <= 3'd0;
    end else begin
      cleared_ways <= 3'(write_ways[0]) + 3'(write_ways[1]) + 3'(write_ways[2]) + 3'(write_ways[3]);
    end
  end

  // STARVATION GUARD
  // Hold rises after 64 cycles without a finished visit and stops the merge
  // from popping until the pipeline drains. The descriptor popped in the
  // cycle before the hold still issues in its first cycle, so a visit counts
  // as held only from the second. A held visit with no early match can no
  // longer be cancelled, since every lookup that its late check covers was
  // held back, so hold is already low in the cycle of that visit's write.
  assign visit_done = visit_valid_q[5] & ~cancel;
  assign hold_release = visit_valid_q[4] & visit_held_q[4] & ~visit_early_q[4] & ~cancel;

  always_ff @(posedge clk) begin
    if (reset | ~enable | visit_done) begin
      wait_count_q <= 6'd0;
    end else if (wait_count_q != 6'd63) begin
      wait_count_q <= wait_count_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    hold_q <= hold;
  end

  always_ff @(posedge clk) begin
    if (reset | ~enable | hold_release) begin
      hold <= 1'b0;
    end else if (wait_count_q == 6'd63 & ~visit_done) begin
      hold <= 1'b1;
    end
  end

endmodule
