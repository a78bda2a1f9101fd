// Four-way timestamp merge of the port queues, one pop per cycle.
module dedup_top_merge (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,            // configured, table ready, no hold, room downstream
  input  logic             now_valid,
  input  logic [41:0]      now_time_units,    // now in units
  input  logic [41:0]      jump_threshold,    // now in units plus 1024

  // PORT QUEUES
  input  logic [3:0]       nonempty,
  input  logic [3:0]       present,
  input  logic [3:0]       absent,
  input  logic [3:0]       wmark_valid,
  input  logic [3:0][47:0] wmark_time,
  input  logic [3:0][63:0] head_signature,
  input  logic [3:0][47:0] head_timestamp,
  input  logic [3:0][15:0] head_handle,
  input  logic [3:0][47:0] stay_time,
  input  logic [3:0][47:0] next_time,
  output logic [3:0]       pop,

  // ISSUE REGISTER
  output logic             issue_valid,
  output logic [1:0]       issue_port,
  output logic [63:0]      issue_signature,
  output logic [47:0]      issue_timestamp,
  output logic [15:0]      issue_handle,
  output logic             jump_request,      // issue_timestamp holds the far head

  // FRONTIER CANDIDATE
  output logic             frontier_valid,
  output logic [47:0]      frontier_time,

  // LAG OF THE OLDEST BOUND OF THE PRESENT PORTS
  output logic [14:0]      oldest_lag,        // units behind now, saturating
  output logic [15:0]      oldest_now         // now_units of the same cycle
);

  // Equal times and a difference of exactly 2^47 both go to the lower port,
  // which keeps the order antisymmetric. Bit 47 of the difference comes
  // from a 47-bit compare and the zero test from an equality, so neither
  // waits for a full subtraction.
  function automatic logic lower_first(input logic [47:0] lower_time, input logic [47:0] upper_time);
    logic borrow;
    borrow = lower_time[46:0] < upper_time[46:0];
    lower_first = (lower_time[47] ^ upper_time[47] ^ borrow) | (lower_time == upper_time);
  endfunction

  function automatic logic beyond(input logic [41:0] time_units, input logic [41:0] threshold);
    logic borrow;
    borrow = time_units[40:0] < threshold[40:0];
    beyond = ~(time_units[41] ^ threshold[41] ^ borrow) & (time_units != threshold);
  endfunction

  logic [5:0]      order;            // per pair p < q: bound of p goes before bound of q
  logic [5:0]      order_next;
  logic [3:0][3:0] goes_first;
  logic [3:0]      head_ok;
  logic [3:0]      ignored;
  logic [3:0]      blocking;
  logic [3:0]      released;
  logic [3:0]      far;              // bound lies more than 1024 units beyond now
  logic [3:0]      far_next;
  logic            jump;
  logic            issue_pending;
  logic [3:0]      eligible;
  logic [3:0]      frontier_select;
  logic [3:0][47:0] bound_time;
  logic [63:0]     pick_signature;
  logic [47:0]     pick_timestamp;
  logic [15:0]     pick_handle;
  logic [47:0]     pick_frontier;
  logic            frontier_found;
  logic            absent_wmark;
  logic [1:0]      scan_port;
  logic [3:0]      bounded;
  logic [3:0]      oldest_select;
  logic [41:0]     pick_oldest;
  logic [41:0]     oldest_distance;

  // PAIRWISE ORDER FOR THE NEXT CYCLE
  // Every pair is compared for the three outcomes that one pop can leave
  // (no pop, pop of the lower port, pop of the upper port), and this
  // cycle's pop picks one of them.
  genvar p;
  genvar q;
  generate
    for (p = 0; p < 4; p++) begin : g_row
      for (q = 0; q < 4; q++) begin : g_column
        if (p < q) begin : g_pair
          localparam int PAIR = p * (7 - p) / 2 + q - p - 1;
          logic hold_hold;
          logic pop_hold;
          logic hold_pop;
          assign hold_hold = lower_first(stay_time[p], stay_time[q]);
          assign pop_hold = lower_first(next_time[p], stay_time[q]);
          assign hold_pop = lower_first(stay_time[p], next_time[q]);
          assign order_next[PAIR] = (pop[p] & pop_hold) | (pop[q] & hold_pop) | (~pop[p] & ~pop[q] & hold_hold);
          assign goes_first[p][q] = order[PAIR];
        end else if (p > q) begin : g_mirror
          localparam int PAIR = q * (7 - q) / 2 + p - q - 1;
          assign goes_first[p][q] = ~order[PAIR];
        end else begin : g_self
          assign goes_first[p][q] = 1'b1;
        end
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    order <= order_next;
  end

  // DISTANCE FROM NOW
  // A head that would move now forward by more than 1024 units is not
  // released. The merge asks for the hold first, so that no lookup of the
  // new time reads the table before the ager has swept it once.
  generate
    for (p = 0; p < 4; p++) begin : g_far
      logic stay_beyond;
      logic next_beyond;
      assign stay_beyond = beyond(stay_time[p][47:6], jump_threshold);
      assign next_beyond = beyond(next_time[p][47:6], jump_threshold);
      assign far_next[p] = now_valid & ((pop[p] & next_beyond) | (~pop[p] & stay_beyond));
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (reset) begin
      far <= 4'd0;
    end else begin
      far <= far_next;
    end
  end

  // RELEASE
  // An absent port with an empty queue never holds the merge. A present
  // port with an empty queue and no watermark yet holds every other port.
  assign head_ok = nonempty & present;
  assign ignored = ~head_ok & absent;
  assign blocking = ~head_ok & ~absent & ~wmark_valid;

  generate
    for (p = 0; p < 4; p++) begin : g_release
      logic [3:0] pass;
      for (q = 0; q < 4; q++) begin : g_other
        if (p == q) begin : g_self
          assign pass[q] = 1'b1;
        end else begin : g_check
          assign pass[q] = ignored[q] | (~blocking[q] & goes_first[p][q]);
        end
      end
      assign released[p] = head_ok[p] & (&pass);
    end
  endgenerate

  assign pop = released & ~far & {4{enable}};
  assign jump = enable & (|(released & far));

  // ISSUE
  always_comb begin
    pick_signature = 64'd0;
    pick_timestamp = 48'd0;
    pick_handle = 16'd0;
    for (int port = 0; port < 4; port++) begin
      pick_signature = pick_signature | (head_signature[port] & {64{released[port]}});
      pick_timestamp = pick_timestamp | (head_timestamp[port] & {48{released[port]}});
      pick_handle = pick_handle | (head_handle[port] & {16{released[port]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_pending <= 1'b0;
      jump_request <= 1'b0;
    end else begin
      issue_pending <= |pop;
      jump_request <= jump;
    end
  end

  // The lookup takes every issue, also in the first cycle of the ager's
  // hold, so a popped descriptor never waits here.
  assign issue_valid = issue_pending;

  always_ff @(posedge clk) begin
    if ((|pop) | jump) begin
      issue_port <= {released[3] | released[2], released[3] | released[1]};
      issue_signature <= pick_signature;
      issue_timestamp <= pick_timestamp;
      issue_handle <= pick_handle;
    end
  end

  // FRONTIER CANDIDATE
  // The oldest bound over the present ports, taken only while no present
  // port is still waiting for its first watermark.
  generate
    for (p = 0; p < 4; p++) begin : g_frontier
      logic [3:0] not_newer;
      assign bound_time[p] = nonempty[p] ? head_timestamp[p] : wmark_time[p];
      assign eligible[p] = ~absent[p] & (nonempty[p] | wmark_valid[p]);
      for (q = 0; q < 4; q++) begin : g_other
        if (p == q) begin : g_self
          assign not_newer[q] = 1'b1;
        end else begin : g_check
          assign not_newer[q] = ~eligible[q] | goes_first[p][q];
        end
      end
      assign frontier_select[p] = eligible[p] & (&not_newer);
    end
  endgenerate

  always_comb begin
    pick_frontier = 48'd0;
    for (int port = 0; port < 4; port++) begin
      pick_frontier = pick_frontier | (bound_time[port] & {48{frontier_select[port]}});
    end
  end

  // With every port absent the frontier follows the watermarks instead,
  // one port per cycle.
  assign frontier_found = (|eligible) & ~(|blocking);
  assign absent_wmark = (&absent) & wmark_valid[scan_port];

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_port <= 2'd0;
      frontier_valid <= 1'b0;
    end else begin
      scan_port <= scan_port + 2'd1;
      frontier_valid <= frontier_found | absent_wmark;
    end
  end

  always_ff @(posedge clk) begin
    if (frontier_found) begin
      frontier_time <= pick_frontier;
    end else begin
      frontier_time <= wmark_time[scan_port];
    end
  end

  // OLDEST BOUND
  // The oldest time that any port can still deliver, absent ports
  // included: its head, or its watermark while its queue is empty. Its lag
  // behind now is registered with now's own units, so the ager's reference
  // is formed from one snapshot. A port in reset, or present with neither
  // head nor watermark, could deliver anything within the lateness limit
  // and takes the full lag.
  generate
    for (p = 0; p < 4; p++) begin : g_oldest
      logic [3:0] not_newer;
      assign bounded[p] = present[p] & (nonempty[p] | wmark_valid[p]);
      for (q = 0; q < 4; q++) begin : g_other
        if (p == q) begin : g_self
          assign not_newer[q] = 1'b1;
        end else begin : g_check
          assign not_newer[q] = ~bounded[q] | goes_first[p][q];
        end
      end
      assign oldest_select[p] = bounded[p] & (&not_newer);
    end
  endgenerate

  always_comb begin
    pick_oldest = 42'd0;
    for (int port = 0; port < 4; port++) begin
      pick_oldest = pick_oldest | (bound_time[port][47:6] & {42{oldest_select[port]}});
    end
  end

  assign oldest_distance = now_time_units - pick_oldest;

  always_ff @(posedge clk) begin
    oldest_now <= now_time_units[15:0];
    if (reset | ~now_valid) begin
      oldest_lag <= 15'd0;
    end else if (~(&bounded)) begin
      oldest_lag <= 15'h7FFF;
    end else if (oldest_distance[41]) begin
      oldest_lag <= 15'd0;
    end else if (|oldest_distance[40:15]) begin
      oldest_lag <= 15'h7FFF;
    end else begin
      oldest_lag <= oldest_distance[14:0];
    end
  end

endmodule
