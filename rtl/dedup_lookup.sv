// Lookup pipeline of the duplicate table, stages L1 to L6.
module dedup_lookup (
  input  logic        clk,
  input  logic        reset,

  // ISSUE
  input  logic        issue_valid,
  input  logic [1:0]  issue_port,
  input  logic [15:0] issue_handle,
  input  logic [63:0] issue_signature,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] issue_timestamp,     // only bits [21:6] are kept
  /* verilator lint_on UNUSEDSIGNAL */

  // CONFIGURATION AND TIME
  input  logic [13:0] window,
  input  logic [15:0] now_units,
  input  logic [14:0] oldest_lag,          // units that the oldest deliverable time trails now
  input  logic [15:0] oldest_now,          // now_units of that cycle

  // RESULT
  output logic        table_ready,
  output logic        result_valid,
  output logic [1:0]  result_port,
  output logic [15:0] result_handle,
  output logic        result_drop,
  output logic [63:0] result_signature,

  // EVENTS
  output logic        lookup_event,
  output logic        drop_event,
  output logic [2:0]  aged_event,

  // AGER GUARD
  output logic        ager_hold            // the merge pops nothing while set
);

  localparam int LOOKUP_LATENCY = 5;
  localparam logic [14:0] AGE_LIMIT = 15'd31744;   // 2^15 less 1024 units

  // Stage n holds the lookup in Ln. Index is signature[9:0] (bank [9:7],
  // row [6:0]) and the tag is signature[53:10].
  logic [6:1]   stage_valid_q;
  logic [1:0]   stage_port_q [1:5];
  logic [15:0]  stage_handle_q [1:5];
  logic [63:0]  stage_signature_q [1:5];
  logic [15:0]  stage_time_q [1:4];
  logic [15:0]  stage_window_start_q [3:4];
  logic [6:1][9:0] stage_index_q;

  logic [13:0]  window_q;
  logic         window_open_q;
  logic [15:0]  now_q;
  logic [15:0]  reference_q;
  logic [14:0]  lag_limit;

  logic         clear_write;
  logic [6:0]   clear_row;

  logic [4:1]   same_index_q;
  logic         same_tag_q;
  logic         previous_same_bucket_q;
  logic         previous_same_tag_q;

  logic [255:0] read_bucket;
  logic [255:0] read_bucket_q;
  logic [3:0]   overlay_valid;
  logic [15:0]  overlay_masks;
  logic [63:0]  overlay_times;
  logic [3:0]   overlay_hit;
  logic [3:0]   overlay_port_seen;
  logic [3:0]   overlay_negative;
  logic [3:0]   overlay_young;
  logic [3:0]   overlay_valid_q;
  logic [15:0]  overlay_masks_q;
  logic [63:0]  overlay_times_q;
  logic [3:0]   overlay_hit_q;
  logic [3:0]   overlay_port_seen_q;
  logic [3:0]   overlay_negative_q;
  logic [3:0]   overlay_young_q;

  logic         drop;
  logic [3:0]   update_ways;
  logic [3:0]   update_mask;
  logic [15:0]  update_time;

  logic [3:0]   update_ways_q [5:7];
  logic [63:0]  update_entry_q [5:7];

  logic [7:0]   bank_lookup_read;
  logic [7:0]   bank_ager_read;
  logic [7:0]   bank_update_write;
  logic [7:0]   bank_ager_write;
  logic [255:0] bank_lookup_bucket [8];
  logic [67:0]  bank_ager_bucket [8];
  logic [67:0]  ager_bucket;

  logic         ager_read;
  logic [9:0]   ager_read_index;
  logic         ager_write;
  logic [9:0]   ager_write_index;
  logic [3:0]   ager_write_ways;

  // TABLE CLEAR
  dedup_lookup_clear u_clear (
    .clk         (clk),
    .reset       (reset),
    .clear_write (clear_write),
    .clear_row   (clear_row),
    .table_ready (table_ready)
  );

  // AGER REFERENCE
  // The ager ages the table against the oldest time that any port can
  // still deliver, so a late descriptor finds every way that its own age
  // keeps inside the window. The reference trails now by at most
  // AGE_LIMIT - WINDOW units, so no way lives past AGE_LIMIT plus one sweep
  // and every age stays inside the signed 16-bit range. A reference a few
  // cycles old is only older.
  assign lag_limit = AGE_LIMIT - {1'b0, window_q};

  // CONFIGURATION FLOPS
  always_ff @(posedge clk) begin
    window_q <= window;
    window_open_q <= |window;
    now_q <= now_units;
    reference_q <= oldest_now - {1'b0, (oldest_lag < lag_limit) ? oldest_lag : lag_limit};
  end

  // STAGE VALIDS
  // Issues are ignored until the table is clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= 6'd0;
    end else begin
      stage_valid_q <= {stage_valid_q[5:1], issue_valid & table_ready};
    end
  end

  // STAGE DATA
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      stage_port_q[1] <= issue_port;
      stage_handle_q[1] <= issue_handle;
      stage_signature_q[1] <= issue_signature;
      stage_time_q[1] <= issue_timestamp[21:6];
      stage_index_q[1] <= issue_signature[9:0];
    end
    for (int stage = 2; stage <= 5; stage++) begin
      if (stage_valid_q[stage-1]) begin
        stage_port_q[stage] <= stage_port_q[stage-1];
        stage_handle_q[stage] <= stage_handle_q[stage-1];
        stage_signature_q[stage] <= stage_signature_q[stage-1];
      end
    end
    for (int stage = 2; stage <= 4; stage++) begin
      if (stage_valid_q[stage-1]) begin
        stage_time_q[stage] <= stage_time_q[stage-1];
      end
    end
    for (int stage = 2; stage <= 6; stage++) begin
      if (stage_valid_q[stage-1]) begin
        stage_index_q[stage] <= stage_index_q[stage-1];
      end
    end
  end

  // BANK REQUESTS
  for (genvar bank = 0; bank < 8; bank++) begin : g_request
    assign bank_lookup_read[bank] = stage_valid_q[1] & (stage_index_q[1][9:7] == 3'(bank));
    assign bank_ager_read[bank] = ager_read & (ager_read_index[9:7] == 3'(bank));
    assign bank_update_write[bank] = stage_valid_q[5] & (stage_index_q[5][9:7] == 3'(bank));
    assign bank_ager_write[bank] = ager_write & (ager_write_index[9:7] == 3'(bank));
  end

  // L2 EARLY COMPARES
  // The lookup in L2 is compared with the four ahead of it. Those in L4 to
  // L6 select the older updates in L3, and the one in L3 becomes the
  // previous lookup in L4.
  always_ff @(posedge clk) begin
    if (stage_valid_q[2]) begin
      for (int ahead = 1; ahead <= 4; ahead++) begin
        same_index_q[ahead] <= stage_valid_q[2+ahead] & (stage_index_q[2] == stage_index_q[2+ahead]);
      end
      same_tag_q <= stage_signature_q[2][53:10] == stage_signature_q[3][53:10];
      stage_window_start_q[3] <= stage_time_q[2] - {2'b00, window_q};
    end
  end

  // L3 OLDER UPDATES
  // Updates in L5, L6 and the one just written are not in the data read by
  // this lookup (the last was written at the edge of the read).
  dedup_lookup_overlay u_overlay (
    .tag            (stage_signature_q[3][53:10]),
    .port_select    (4'b0001 << stage_port_q[3]),
    .packet_time    (stage_time_q[3]),
    .window_start   (stage_window_start_q[3]),
    .window_open    (window_open_q),
    .same_bucket    (same_index_q[4:2]),
    .update_ways    ({update_ways_q[7], update_ways_q[6], update_ways_q[5]}),
    .update_entries ({update_entry_q[7], update_entry_q[6], update_entry_q[5]}),
    .valid          (overlay_valid),
    .masks          (overlay_masks),
    .times          (overlay_times),
    .hit            (overlay_hit),
    .port_seen      (overlay_port_seen),
    .negative       (overlay_negative),
    .young          (overlay_young)
  );

  // L3 READ DATA
  always_comb begin
    read_bucket = 256'd0;
    ager_bucket = 68'd0;
    for (int bank = 0; bank < 8; bank++) begin
      read_bucket = read_bucket | bank_lookup_bucket[bank];
      ager_bucket = ager_bucket | bank_ager_bucket[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[3]) begin
      read_bucket_q <= read_bucket;
      overlay_valid_q <= overlay_valid;
      overlay_masks_q <= overlay_masks;
      overlay_times_q <= overlay_times;
      overlay_hit_q <= overlay_hit;
      overlay_port_seen_q <= overlay_port_seen;
      overlay_negative_q <= overlay_negative;
      overlay_young_q <= overlay_young;
      stage_window_start_q[4] <= stage_window_start_q[3];
      previous_same_bucket_q <= same_index_q[1];
      previous_same_tag_q <= same_tag_q;
    end
  end

  // L4 DECISION
  dedup_lookup_decide u_decide (
    .port_select          (4'b0001 << stage_port_q[4]),
    .packet_time          (stage_time_q[4]),
    .window_start         (stage_window_start_q[4]),
    .window_open          (window_open_q),
    .tag                  (stage_signature_q[4][53:10]),
    .read_bucket          (read_bucket_q),
    .overlay_valid        (overlay_valid_q),
    .overlay_masks        (overlay_masks_q),
    .overlay_times        (overlay_times_q),
    .overlay_hit          (overlay_hit_q),
    .overlay_port_seen    (overlay_port_seen_q),
    .overlay_negative     (overlay_negative_q),
    .overlay_young        (overlay_young_q),
    .previous_same_bucket (previous_same_bucket_q),
    .previous_same_tag    (previous_same_tag_q),
    .previous_ways        (update_ways_q[5]),
    .previous_mask        (update_entry_q[5][63:60]),
    .previous_time        (update_entry_q[5][59:44]),
    .drop                 (drop),
    .update_ways          (update_ways),
    .update_mask          (update_mask),
    .update_time          (update_time)
  );

  // L5 UPDATE AND RESULT
  // The update ways are zero for an empty slot, which is all that the
  // forwarding needs to know of its validity.
  always_ff @(posedge clk) begin
    if (reset) begin
      update_ways_q[5] <= 4'b0000;
      update_ways_q[6] <= 4'b0000;
      update_ways_q[7] <= 4'b0000;
    end else begin
      update_ways_q[5] <= update_ways & {4{stage_valid_q[4]}};
      update_ways_q[6] <= update_ways_q[5];
      update_ways_q[7] <= update_ways_q[6];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[4]) begin
      update_entry_q[5] <= {update_mask, update_time, stage_signature_q[4][53:10]};
      result_drop <= drop;
    end
    if (stage_valid_q[5]) begin
      update_entry_q[6] <= update_entry_q[5];
    end
    if (stage_valid_q[6]) begin
      update_entry_q[7] <= update_entry_q[6];
    end
  end

  assign result_valid = stage_valid_q[LOOKUP_LATENCY];
  assign result_port = stage_port_q[5];
  assign result_handle = stage_handle_q[5];
  assign result_signature = stage_signature_q[5];

  assign lookup_event = stage_valid_q[5];
  assign drop_event = stage_valid_q[5] & result_drop;

  // BANK CLUSTERS
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    dedup_lookup_bank u_bank (
      .clk            (clk),
      .reset          (reset),
      .lookup_read    (bank_lookup_read[bank]),
      .lookup_row     (stage_index_q[1][6:0]),
      .ager_read      (bank_ager_read[bank]),
      .ager_row       (ager_read_index[6:0]),
      .lookup_bucket  (bank_lookup_bucket[bank]),
      .ager_bucket    (bank_ager_bucket[bank]),
      .clear_write    (clear_write),
      .clear_row      (clear_row),
      .update_write   (bank_update_write[bank]),
      .update_ways    (update_ways_q[5]),
      .update_row     (stage_index_q[5][6:0]),
      .update_entry   (update_entry_q[5]),
      .ager_write     (bank_ager_write[bank]),
      .ager_ways      (ager_write_ways),
      .ager_write_row (ager_write_index[6:0])
    );
  end

  // AGER
  dedup_lookup_ager u_ager (
    .clk           (clk),
    .reset         (reset),
    .enable        (table_ready),
    .now_units     (now_q),
    .reference_units (reference_q),
    .window        (window_q),
    .stage_valid   (stage_valid_q[5:1]),
    .stage_index   (stage_index_q[5:1]),
    .read_request  (ager_read),
    .read_index    (ager_read_index),
    .read_bucket   (ager_bucket),
    .write_request (ager_write),
    .write_index   (ager_write_index),
    .write_ways    (ager_write_ways),
    .cleared_ways  (aged_event),
    .hold          (ager_hold)
  );

endmodule
