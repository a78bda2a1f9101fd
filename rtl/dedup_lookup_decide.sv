// Forwarding, tag compare, age check and decision of one lookup (stage L4).
module dedup_lookup_decide (
  input  logic [3:0]   port_select,        // one-hot port of the lookup
  input  logic [15:0]  packet_time,        // 64 ns units
  input  logic [15:0]  window_start,       // packet time less the window
  input  logic         window_open,
  input  logic [43:0]  tag,

  // BUCKET AS READ
  input  logic [255:0] read_bucket,

  // OLDER UPDATES, CHECKED IN L3
  input  logic [3:0]   overlay_valid,
  input  logic [15:0]  overlay_masks,
  input  logic [63:0]  overlay_times,
  input  logic [3:0]   overlay_hit,
  input  logic [3:0]   overlay_port_seen,
  input  logic [3:0]   overlay_negative,
  input  logic [3:0]   overlay_young,

  // PREVIOUS LOOKUP
  input  logic         previous_same_bucket,
  input  logic         previous_same_tag,
  input  logic [3:0]   previous_ways,
  input  logic [3:0]   previous_mask,
  input  logic [15:0]  previous_time,

  // DECISION AND UPDATE
  output logic         drop,
  output logic [3:0]   update_ways,
  output logic [3:0]   update_mask,
  output logic [15:0]  update_time
);

  logic [3:0]  read_occupied;
  logic [3:0]  read_hit;
  logic [3:0]  read_port_seen;
  logic [3:0]  read_negative;
  logic [3:0]  read_young;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] previous_age;                // only the signs are read
  logic [15:0] previous_age_past_window;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        previous_port_seen;
  logic        previous_negative;
  logic        previous_young;
  logic [3:0]  previous_forward;
  logic [3:0]  occupied;
  logic [3:0]  hit;
  logic [3:0]  port_seen;
  logic [3:0]  negative;
  logic [3:0]  young;
  logic [3:0]  mask [4];
  logic [15:0] entry_time [4];
  logic [15:0] stored_time [4];
  logic [3:0]  stored_aged;
  logic        previous_aged;
  logic [3:0]  aged;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] stored_difference [4][4];   // only the signs and zero tests are read
  logic [15:0] after_previous [4];
  logic [15:0] before_previous [4];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  later_sign [4];
  logic [3:0]  later_zero [4];
  logic [3:0]  older [4];
  logic [3:0]  first_hit;
  logic [3:0]  first_empty;
  logic [3:0]  oldest;
  logic [3:0]  victim;
  logic [3:0]  hit_mask;
  logic [15:0] hit_time;

  // READ WAYS
  for (genvar way = 0; way < 4; way++) begin : g_read
    assign read_occupied[way] = |read_bucket[64*way+60 +: 4];

    dedup_lookup_entry u_check (
      .entry        (read_bucket[64*way +: 64]),
      .tag          (tag),
      .port_select  (port_select),
      .packet_time  (packet_time),
      .window_start (window_start),
      .window_open  (window_open),
      .hit          (read_hit[way]),
      .port_seen    (read_port_seen[way]),
      .negative     (read_negative[way]),
      .young        (read_young[way])
    );
  end

  // PREVIOUS UPDATE
  // The previous lookup always writes its own tag, so its way hits exactly
  // when the tags are equal, which was found one stage earlier.
  assign previous_age = packet_time - previous_time;
  assign previous_age_past_window = window_start - previous_time;
  assign previous_negative = previous_age[15];
  assign previous_port_seen = |(previous_mask & port_select);

  always_comb begin
    if (previous_negative) begin
      previous_young = window_open;
    end else begin
      previous_young = previous_age_past_window[15];
    end
  end

  assign previous_forward = previous_ways & {4{previous_same_bucket}};

  // WAYS AFTER FORWARDING
  // Each source is checked on its own and only the results are merged, so
  // the previous update joins one mux level ahead of the decision.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      if (previous_forward[way]) begin
        occupied[way] = 1'b1;
        hit[way] = previous_same_tag;
        port_seen[way] = previous_port_seen;
        negative[way] = previous_negative;
        young[way] = previous_young;
        mask[way] = previous_mask;
        entry_time[way] = previous_time;
      end else if (overlay_valid[way]) begin
        occupied[way] = 1'b1;
        hit[way] = overlay_hit[way];
        port_seen[way] = overlay_port_seen[way];
        negative[way] = overlay_negative[way];
        young[way] = overlay_young[way];
        mask[way] = overlay_masks[4*way +: 4];
        entry_time[way] = overlay_times[16*way +: 16];
      end else begin
        occupied[way] = read_occupied[way];
        hit[way] = read_hit[way];
        port_seen[way] = read_port_seen[way];
        negative[way] = read_negative[way];
        young[way] = read_young[way];
        mask[way] = read_bucket[64*way+60 +: 4];
        entry_time[way] = read_bucket[64*way+44 +: 16];
      end
    end
  end

  // AGE ORDER
  // Ages are compared as differences of first-seen times, which run beside
  // the age subtraction. Both ages lie below 2^15 when neither is negative,
  // so the sign of the difference is exact. A negative age counts as zero.
  // Every difference is formed from registers, for the stored ways and
  // against the previous update, and the forwarding only selects among the
  // results, which keeps the subtractions out of the forwarding loop.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      stored_time[way] = overlay_valid[way] ? overlay_times[16*way +: 16] : read_bucket[64*way+44 +: 16];
      stored_aged[way] = stored_time[way] != packet_time;
      after_previous[way] = stored_time[way] - previous_time;
      before_previous[way] = previous_time - stored_time[way];
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      for (int other = 0; other < 4; other++) begin
        if (way < other) begin
          stored_difference[way][other] = stored_time[other] - stored_time[way];
        end else begin
          stored_difference[way][other] = 16'd0;
        end
      end
    end
  end

  assign previous_aged = previous_time != packet_time;

  // Sign and zero test of entry_time[other] - entry_time[way] for way < other
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      aged[way] = previous_forward[way] ? previous_aged : stored_aged[way];
      for (int other = 0; other < 4; other++) begin
        later_sign[way][other] = 1'b0;
        later_zero[way][other] = 1'b1;
        if (way < other) begin
          case ({previous_forward[way], previous_forward[other]})
            2'b00: begin
              later_sign[way][other] = stored_difference[way][other][15];
              later_zero[way][other] = ~(|stored_difference[way][other]);
            end
            2'b10: begin
              later_sign[way][other] = after_previous[other][15];
              later_zero[way][other] = ~(|after_previous[other]);
            end
            2'b01: begin
              later_sign[way][other] = before_previous[way][15];
              later_zero[way][other] = ~(|before_previous[way]);
            end
            default: begin
              later_sign[way][other] = 1'b0;
              later_zero[way][other] = 1'b1;
            end
          endcase
        end
      end
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      for (int other = 0; other < 4; other++) begin
        if (negative[way]) begin
          older[way][other] = 1'b0;
        end else if (negative[other]) begin
          older[way][other] = aged[way];
        end else if (way < other) begin
          older[way][other] = ~later_sign[way][other] & ~later_zero[way][other];
        end else begin
          older[way][other] = later_sign[other][way];
        end
      end
    end
  end

  // HIT AND VICTIM
  // The victim is the first empty way, else the oldest, ties to the lower way.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      first_hit[way] = hit[way];
      first_empty[way] = ~occupied[way];
      oldest[way] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other < way) begin
          first_hit[way] = first_hit[way] & ~hit[other];
          first_empty[way] = first_empty[way] & occupied[other];
          oldest[way] = oldest[way] & older[way][other];
        end else if (other > way) begin
          oldest[way] = oldest[way] & ~older[other][way];
        end
      end
    end
  end

  always_comb begin
    if (&occupied) begin
      victim = oldest;
    end else begin
      victim = first_empty;
    end
  end

  // DECISION AND NEW ENTRY
  always_comb begin
    hit_mask = 4'b0000;
    hit_time = 16'd0;
    for (int way = 0; way < 4; way++) begin
      hit_mask = hit_mask | (mask[way] & {4{first_hit[way]}});
      hit_time = hit_time | (entry_time[way] & {16{first_hit[way]}});
    end
  end

  assign drop = |(first_hit & young & ~port_seen);

  always_comb begin
    if (|hit) begin
      update_ways = first_hit;
    end else begin
      update_ways = victim;
    end
  end

  always_comb begin
    if (drop) begin
      update_mask = hit_mask | port_select;
      update_time = hit_time;
    end else begin
      update_mask = port_select;
      update_time = packet_time;
    end
  end

endmodule
