// Top level of the cross-port duplicate filter.
module dedup_top (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // PORT 0
  input  logic          port0_clk,
  input  logic          port0_rst_n,
  input  logic          port0_in_valid,
  output logic          port0_in_ready,
  input  logic [1023:0] port0_in_data,
  input  logic          port0_in_sop,
  input  logic          port0_in_eop,
  input  logic [6:0]    port0_in_empty,
  input  logic [47:0]   port0_in_timestamp,
  input  logic [6:0]    port0_in_l3_offset,
  input  logic [6:0]    port0_in_l4_offset,
  input  logic [3:0]    port0_in_hdr_kind,

  // PORT 1
  input  logic          port1_clk,
  input  logic          port1_rst_n,
  input  logic          port1_in_valid,
  output logic          port1_in_ready,
  input  logic [1023:0] port1_in_data,
  input  logic          port1_in_sop,
  input  logic          port1_in_eop,
  input  logic [6:0]    port1_in_empty,
  input  logic [47:0]   port1_in_timestamp,
  input  logic [6:0]    port1_in_l3_offset,
  input  logic [6:0]    port1_in_l4_offset,
  input  logic [3:0]    port1_in_hdr_kind,

  // PORT 2
  input  logic          port2_clk,
  input  logic          port2_rst_n,
  input  logic          port2_in_valid,
  output logic          port2_in_ready,
  input  logic [1023:0] port2_in_data,
  input  logic          port2_in_sop,
  input  logic          port2_in_eop,
  input  logic [6:0]    port2_in_empty,
  input  logic [47:0]   port2_in_timestamp,
  input  logic [6:0]    port2_in_l3_offset,
  input  logic [6:0]    port2_in_l4_offset,
  input  logic [3:0]    port2_in_hdr_kind,

  // PORT 3
  input  logic          port3_clk,
  input  logic          port3_rst_n,
  input  logic          port3_in_valid,
  output logic          port3_in_ready,
  input  logic [1023:0] port3_in_data,
  input  logic          port3_in_sop,
  input  logic          port3_in_eop,
  input  logic [6:0]    port3_in_empty,
  input  logic [47:0]   port3_in_timestamp,
  input  logic [6:0]    port3_in_l3_offset,
  input  logic [6:0]    port3_in_l4_offset,
  input  logic [3:0]    port3_in_hdr_kind,

  // DECISIONS
  output logic          dec_valid,
  input  logic          dec_ready,
  output logic [1:0]    dec_port,
  output logic [15:0]   dec_handle,
  output logic          dec_drop,
  output logic [63:0]   dec_signature,

  // REGISTER RING
  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data,

  // SCAN
  input  logic          scan_en,
  input  logic [73:0]   scan_in,
  output logic [73:0]   scan_out
);

  logic             core_reset;
  logic             ring_reset;

  logic [3:0]       desc_valid;
  logic [3:0][63:0] desc_signature;
  logic [3:0][47:0] desc_timestamp;
  logic [3:0][15:0] desc_handle;
  logic [3:0]       desc_credit;
  logic [3:0]       partition_wmark_valid;
  logic [3:0][47:0] partition_wmark_time;
  logic [3:0]       port_present;
  logic [4:0]       ring_valid;
  logic [4:0][15:0] ring_data;
  logic [3:0][15:0] port_scan_out;

  logic [3:0]       stage1_valid;
  logic [3:0][47:0] stage1_timestamp;
  logic [3:0][47:0] stage1_wmark_time;
  logic [3:0]       stage2_valid;
  logic [3:0][63:0] stage2_signature;
  logic [3:0][47:0] stage2_timestamp;
  logic [3:0][15:0] stage2_handle;
  logic [3:0]       stage2_wmark_valid;
  logic [3:0][47:0] stage2_wmark_time;
  logic [3:0]       stage2_present;

  logic [3:0]       nonempty;
  logic [3:0][63:0] head_signature;
  logic [3:0][47:0] head_timestamp;
  logic [3:0][15:0] head_handle;
  logic [3:0]       wmark_valid;
  logic [3:0][47:0] wmark_time;
  logic [3:0][47:0] stay_time;
  logic [3:0][47:0] next_time;
  logic [3:0]       expired;
  logic [3:0]       absent;
  logic [3:0]       pop;

  logic [13:0]      window;
  logic [3:0]       port_enable;
  logic [15:0]      watchdog_limit;
  logic             configured;

  logic             merge_allowed;
  logic             merge_enable;
  logic             decision_full;
  logic             issue_valid;
  logic [1:0]       issue_port;
  logic [63:0]      issue_signature;
  logic [47:0]      issue_timestamp;
  logic [15:0]      issue_handle;
  logic             frontier_valid;
  logic [47:0]      frontier_time;
  logic             jump_request;
  logic             now_valid;
  logic [41:0]      jump_threshold;
  logic [15:0]      now_units;
  logic [41:0]      now_time_units;
  logic [14:0]      oldest_lag;
  logic [15:0]      oldest_now;
  logic             jump_hold;
  logic             table_flush;
  logic             lookup_reset;
  logic             late_event;

  logic             table_ready;
  logic             result_valid;
  logic [1:0]       result_port;
  logic [15:0]      result_handle;
  logic             result_drop;
  logic [63:0]      result_signature;
  logic             lookup_event;
  logic             drop_event;
  logic [2:0]       aged_event;
  logic             ager_hold;

  // RESETS
  dedup_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (~core_rst_n),
    .q   (core_reset)
  );

  dedup_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (~ring_rst_n),
    .q   (ring_reset)
  );

  // PORT LINKS, QUEUES AND WATCHDOGS
  genvar n;
  generate
    for (n = 0; n < 4; n++) begin : g_port
      dedup_top_link u_link (
        .clk                (core_clk),
        .reset              (core_reset),
        .desc_valid         (desc_valid[n]),
        .desc_signature     (desc_signature[n]),
        .desc_timestamp     (desc_timestamp[n]),
        .desc_handle        (desc_handle[n]),
        .wmark_valid        (partition_wmark_valid[n]),
        .wmark_time         (partition_wmark_time[n]),
        .port_present       (port_present[n]),
        .desc_credit        (desc_credit[n]),
        .pop                (pop[n]),
        .stage1_valid       (stage1_valid[n]),
        .stage1_timestamp   (stage1_timestamp[n]),
        .stage1_wmark_time  (stage1_wmark_time[n]),
        .stage2_valid       (stage2_valid[n]),
        .stage2_signature   (stage2_signature[n]),
        .stage2_timestamp   (stage2_timestamp[n]),
        .stage2_handle      (stage2_handle[n]),
        .stage2_wmark_valid (stage2_wmark_valid[n]),
        .stage2_wmark_time  (stage2_wmark_time[n]),
        .stage2_present     (stage2_present[n])
      );

      dedup_top_queue u_queue (
        .clk                (core_clk),
        .reset              (core_reset),
        .stage1_valid       (stage1_valid[n]),
        .stage1_timestamp   (stage1_timestamp[n]),
        .stage1_wmark_time  (stage1_wmark_time[n]),
        .stage2_valid       (stage2_valid[n]),
        .stage2_signature   (stage2_signature[n]),
        .stage2_timestamp   (stage2_timestamp[n]),
        .stage2_handle      (stage2_handle[n]),
        .stage2_wmark_valid (stage2_wmark_valid[n]),
        .stage2_wmark_time  (stage2_wmark_time[n]),
        .stage2_present     (stage2_present[n]),
        .pop                (pop[n]),
        .nonempty           (nonempty[n]),
        .head_signature     (head_signature[n]),
        .head_timestamp     (head_timestamp[n]),
        .head_handle        (head_handle[n]),
        .wmark_valid        (wmark_valid[n]),
        .wmark_time         (wmark_time[n]),
        .stay_time          (stay_time[n]),
        .next_time          (next_time[n])
      );

      dedup_top_watchdog u_watchdog (
        .clk              (core_clk),
        .reset            (core_reset),
        .limit            (watchdog_limit),
        .present          (stage2_present[n]),
        .nonempty         (nonempty[n]),
        .wmark_valid      (wmark_valid[n]),
        .wmark_time       (wmark_time[n]),
        .wmark_valid_next (stage2_wmark_valid[n]),
        .wmark_time_next  (stage2_wmark_time[n]),
        .expired          (expired[n])
      );

      assign absent[n] = ~stage2_present[n] | ~port_enable[n] | expired[n];
    end
  endgenerate

  // MERGE
  // Held after reset until the first configuration word has arrived and the
  // table is clear, and while a jump hold, the ager or a full decision queue
  // asks for it.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      merge_allowed <= 1'b0;
    end else begin
      merge_allowed <= configured & table_ready;
    end
  end

  assign merge_enable = merge_allowed & ~jump_hold & ~ager_hold & ~decision_full;

  dedup_top_merge u_merge (
    .clk             (core_clk),
    .reset           (core_reset),
    .enable          (merge_enable),
    .now_valid       (now_valid),
    .now_time_units  (now_time_units),
    .jump_threshold  (jump_threshold),
    .nonempty        (nonempty),
    .present         (stage2_present),
    .absent          (absent),
    .wmark_valid     (wmark_valid),
    .wmark_time      (wmark_time),
    .head_signature  (head_signature),
    .head_timestamp  (head_timestamp),
    .head_handle     (head_handle),
    .stay_time       (stay_time),
    .next_time       (next_time),
    .pop             (pop),
    .issue_valid     (issue_valid),
    .issue_port      (issue_port),
    .issue_signature (issue_signature),
    .issue_timestamp (issue_timestamp),
    .issue_handle    (issue_handle),
    .jump_request    (jump_request),
    .frontier_valid  (frontier_valid),
    .frontier_time   (frontier_time),
    .oldest_lag      (oldest_lag),
    .oldest_now      (oldest_now)
  );

  // FRONTIER
  dedup_top_frontier u_frontier (
    .clk             (core_clk),
    .reset           (core_reset),
    .frontier_valid  (frontier_valid),
    .frontier_time   (frontier_time),
    .jump_request    (jump_request),
    .issue_valid     (issue_valid),
    .issue_timestamp (issue_timestamp),
    .now_valid       (now_valid),
    .jump_threshold  (jump_threshold),
    .now_units       (now_units),
    .now_time_units  (now_time_units),
    .hold            (jump_hold),
    .table_flush     (table_flush),
    .late_event      (late_event)
  );

  // LOOKUP
  assign lookup_reset = core_reset | table_flush;

  dedup_lookup u_lookup (
    .clk              (core_clk),
    .reset            (lookup_reset),
    .issue_valid      (issue_valid),
    .issue_port       (issue_port),
    .issue_handle     (issue_handle),
    .issue_signature  (issue_signature),
    .issue_timestamp  (issue_timestamp),
    .window           (window),
    .now_units        (now_units),
    .oldest_lag       (oldest_lag),
    .oldest_now       (oldest_now),
    .table_ready      (table_ready),
    .result_valid     (result_valid),
    .result_port      (result_port),
    .result_handle    (result_handle),
    .result_drop      (result_drop),
    .result_signature (result_signature),
    .lookup_event     (lookup_event),
    .drop_event       (drop_event),
    .aged_event       (aged_event),
    .ager_hold        (ager_hold)
  );

  // DECISIONS
  dedup_top_decision u_decision (
    .clk              (core_clk),
    .reset            (core_reset),
    .result_valid     (result_valid),
    .result_port      (result_port),
    .result_handle    (result_handle),
    .result_drop      (result_drop),
    .result_signature (result_signature),
    .issue            (|pop),
    .full             (decision_full),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_port         (dec_port),
    .dec_handle       (dec_handle),
    .dec_drop         (dec_drop),
    .dec_signature    (dec_signature)
  );

  // REGISTERS AND RING
  // The ring runs from ring_in through the top node and the four partitions
  // to ring_out.
  dedup_top_registers u_registers (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .core_reset_request_raw (~core_rst_n),
    .window         (window),
    .port_enable    (port_enable),
    .watchdog_limit (watchdog_limit),
    .configured     (configured),
    .lookup_event   (lookup_event),
    .drop_event     (drop_event),
    .late_event     (late_event),
    .aged_event     (aged_event),
    .table_ready    (table_ready),
    .port_absent    (absent)
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out_data = ring_data[4];

  // SCAN
  // The top's own ten chains are stitched after synthesis.
  assign scan_out = {port_scan_out[3], port_scan_out[2], port_scan_out[1], port_scan_out[0], 10'd0};

  // PARTITIONS

  dedup_port u_port0 (
    .in_valid       (port0_in_valid),
    .in_ready       (port0_in_ready),
    .in_data        (port0_in_data),
    .in_sop         (port0_in_sop),
    .in_eop         (port0_in_eop),
    .in_empty       (port0_in_empty),
    .in_timestamp   (port0_in_timestamp),
    .in_l3_offset   (port0_in_l3_offset),
    .in_l4_offset   (port0_in_l4_offset),
    .in_hdr_kind    (port0_in_hdr_kind),
    .port_clk       (port0_clk),
    .port_rst_n     (port0_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .desc_valid     (desc_valid[0]),
    .desc_signature (desc_signature[0]),
    .desc_timestamp (desc_timestamp[0]),
    .desc_handle    (desc_handle[0]),
    .desc_credit    (desc_credit[0]),
    .wmark_valid    (partition_wmark_valid[0]),
    .wmark_time     (partition_wmark_time[0]),
    .port_present   (port_present[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[25:10]),
    .scan_out       (port_scan_out[0])
  );

  dedup_port u_port1 (
    .in_valid       (port1_in_valid),
    .in_ready       (port1_in_ready),
    .in_data        (port1_in_data),
    .in_sop         (port1_in_sop),
    .in_eop         (port1_in_eop),
    .in_empty       (port1_in_empty),
    .in_timestamp   (port1_in_timestamp),
    .in_l3_offset   (port1_in_l3_offset),
    .in_l4_offset   (port1_in_l4_offset),
    .in_hdr_kind    (port1_in_hdr_kind),
    .port_clk       (port1_clk),
    .port_rst_n     (port1_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .desc_valid     (desc_valid[1]),
    .desc_signature (desc_signature[1]),
    .desc_timestamp (desc_timestamp[1]),
    .desc_handle    (desc_handle[1]),
    .desc_credit    (desc_credit[1]),
    .wmark_valid    (partition_wmark_valid[1]),
    .wmark_time     (partition_wmark_time[1]),
    .port_present   (port_present[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[41:26]),
    .scan_out       (port_scan_out[1])
  );

  dedup_port u_port2 (
    .in_valid       (port2_in_valid),
    .in_ready       (port2_in_ready),
    .in_data        (port2_in_data),
    .in_sop         (port2_in_sop),
    .in_eop         (port2_in_eop),
    .in_empty       (port2_in_empty),
    .in_timestamp   (port2_in_timestamp),
    .in_l3_offset   (port2_in_l3_offset),
    .in_l4_offset   (port2_in_l4_offset),
    .in_hdr_kind    (port2_in_hdr_kind),
    .port_clk       (port2_clk),
    .port_rst_n     (port2_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .desc_valid     (desc_valid[2]),
    .desc_signature (desc_signature[2]),
    .desc_timestamp (desc_timestamp[2]),
    .desc_handle    (desc_handle[2]),
    .desc_credit    (desc_credit[2]),
    .wmark_valid    (partition_wmark_valid[2]),
    .wmark_time     (partition_wmark_time[2]),
    .port_present   (port_present[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[57:42]),
    .scan_out       (port_scan_out[2])
  );

  dedup_port u_port3 (
    .in_valid       (port3_in_valid),
    .in_ready       (port3_in_ready),
    .in_data        (port3_in_data),
    .in_sop         (port3_in_sop),
    .in_eop         (port3_in_eop),
    .in_empty       (port3_in_empty),
    .in_timestamp   (port3_in_timestamp),
    .in_l3_offset   (port3_in_l3_offset),
    .in_l4_offset   (port3_in_l4_offset),
    .in_hdr_kind    (port3_in_hdr_kind),
    .port_clk       (port3_clk),
    .port_rst_n     (port3_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .desc_valid     (desc_valid[3]),
    .desc_signature (desc_signature[3]),
    .desc_timestamp (desc_timestamp[3]),
    .desc_handle    (desc_handle[3]),
    .desc_credit    (desc_credit[3]),
    .wmark_valid    (partition_wmark_valid[3]),
    .wmark_time     (partition_wmark_time[3]),
    .port_present   (port_present[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[73:58]),
    .scan_out       (port_scan_out[3])
  );

endmodule
