// Older updates that a lookup in L3 did not read from the table, merged per way.
module dedup_lookup_overlay (
  input  logic [43:0]  tag,
  input  logic [3:0]   port_select,
  input  logic [15:0]  packet_time,
  input  logic [15:0]  window_start,
  input  logic         window_open,

  // UPDATES IN L5, L6 AND JUST WRITTEN
  input  logic [2:0]   same_bucket,     // [0] is the newest
  input  logic [11:0]  update_ways,     // four per update, newest first
  input  logic [191:0] update_entries,

  // MERGED WAYS
  output logic [3:0]   valid,
  output logic [15:0]  masks,
  output logic [63:0]  times,
  output logic [3:0]   hit,
  output logic [3:0]   port_seen,
  output logic [3:0]   negative,
  output logic [3:0]   young
);

  logic [63:0] entry [4];

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      valid[way] = 1'b0;
      entry[way] = update_entries[128 +: 64];
      for (int older = 2; older >= 0; older--) begin
        if (same_bucket[older] & update_ways[4*older+way]) begin
          valid[way] = 1'b1;
          entry[way] = update_entries[64*older +: 64];
        end
      end
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_way
    assign masks[4*way +: 4] = entry[way][63:60];
    assign times[16*way +: 16] = entry[way][59:44];

    dedup_lookup_entry u_check (
      .entry        (entry[way]),
      .tag          (tag),
      .port_select  (port_select),
      .packet_time  (packet_time),
      .window_start (window_start),
      .window_open  (window_open),
      .hit          (hit[way]),
      .port_seen    (port_seen[way]),
      .negative     (negative[way]),
      .young        (young[way])
    );
  end

endmodule
