// Reset sequencing of the partition: ready falls before the logic behind it is cleared.
module dedup_port_reset_control (
  input  logic port_clk,
  input  logic port_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic port_reset_request,   // drops in_ready
  output logic port_reset_q,         // port side in reset, one cycle later
  output logic core_reset,           // the acknowledge of port_reset_q
  output logic core_ready,           // core side out of reset, seen on port_clk
  output logic ring_reset
);

  logic [1:0] port_side_requests;
  logic       core_reset_seen;

  // PORT SIDE
  dedup_sync #(
    .WIDTH (2)
  ) u_port_reset_sync (
    .clk (port_clk),
    .d   ({~core_rst_n, ~port_rst_n}),
    .q   (port_side_requests)
  );

  assign port_reset_request = |port_side_requests;

  always_ff @(posedge port_clk) begin
    port_reset_q <= port_reset_request;
  end

  // CORE SIDE
  dedup_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (port_reset_q),
    .q   (core_reset)
  );

  dedup_sync u_core_ready_sync (
    .clk (port_clk),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  assign core_ready = ~core_reset_seen;

  // RING SIDE
  dedup_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (~ring_rst_n),
    .q   (ring_reset)
  );

endmodule
