// Tag, port and age checks of one table entry against one lookup.
module dedup_lookup_entry (
  input  logic [63:0] entry,
  input  logic [43:0] tag,
  input  logic [3:0]  port_select,
  input  logic [15:0] packet_time,
  input  logic [15:0] window_start,   // packet time less the window
  input  logic        window_open,    // window not zero
  output logic        hit,
  output logic        port_seen,
  output logic        negative,       // first-seen time after the packet
  output logic        young           // age below the window, a negative age taken as zero
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] age;                  // only the signs are read
  logic [15:0] age_past_window;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        occupied;

  // A non-negative age is below 2^15 and the window below 2^14, so the
  // second difference, taken beside the first, holds age - window exactly.
  assign age = packet_time - entry[59:44];
  assign age_past_window = window_start - entry[59:44];
  assign occupied = |entry[63:60];
  assign hit = occupied & (entry[43:0] == tag);
  assign port_seen = |(entry[63:60] & port_select);
  assign negative = age[15];

  always_comb begin
    if (negative) begin
      young = window_open;
    end else begin
      young = age_past_window[15];
    end
  end

endmodule
