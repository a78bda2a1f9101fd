// Continuously running toggle handshake that moves a held word between clock domains.
module dedup_bundle_sync #(
  parameter int WIDTH        = 8,
  parameter int RETURN_WIDTH = 1
) (
  input  logic                    source_clk,
  input  logic                    source_reset,
  input  logic [WIDTH-1:0]        source_data,
  output logic [RETURN_WIDTH-1:0] source_return,
  output logic                    source_return_valid,
  input  logic                    destination_clk,
  input  logic                    destination_reset,
  output logic [WIDTH-1:0]        destination_data,
  output logic                    destination_valid,
  input  logic [RETURN_WIDTH-1:0] destination_return_data
);

  logic                    destination_reset_seen;
  logic                    source_clear;
  logic                    request_q;
  logic                    acknowledge_seen;
  logic                    request_start;
  logic [WIDTH-1:0]        held_q;

  logic                    source_reset_seen;
  logic                    destination_clear;
  logic                    acknowledge_q;
  logic                    request_seen;
  logic                    word_arrived;
  logic [RETURN_WIDTH-1:0] return_held_q;

  // SOURCE SIDE
  dedup_sync u_destination_reset_sync (
    .clk (source_clk),
    .d   (destination_reset),
    .q   (destination_reset_seen)
  );

  dedup_sync u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_seen)
  );

  assign source_clear = source_reset | destination_reset_seen;
  assign request_start = acknowledge_seen == request_q;

  always_ff @(posedge source_clk) begin
    if (source_clear) begin
      request_q <= 1'b0;
      source_return_valid <= 1'b0;
      source_return <= '0;
    end else begin
      source_return_valid <= request_start;
      if (request_start) begin
        request_q <= ~request_q;
        source_return <= return_held_q;
      end
    end
  end

  // Loaded during reset as well, so a word taken after a one-sided reset is defined.
  always_ff @(posedge source_clk) begin
    if (source_clear | request_start) begin
      held_q <= source_data;
    end
  end

  // DESTINATION SIDE
  dedup_sync u_source_reset_sync (
    .clk (destination_clk),
    .d   (source_reset),
    .q   (source_reset_seen)
  );

  dedup_sync u_request_sync (
    .clk (destination_clk),
    .d   (request_q),
    .q   (request_seen)
  );

  assign destination_clear = destination_reset | source_reset_seen;
  assign word_arrived = request_seen != acknowledge_q;

  always_ff @(posedge destination_clk) begin
    if (destination_clear) begin
      acknowledge_q <= 1'b0;
      destination_valid <= 1'b0;
      destination_data <= '0;
      return_held_q <= '0;
    end else begin
      destination_valid <= word_arrived;
      if (word_arrived) begin
        acknowledge_q <= request_seen;
        destination_data <= held_q;
        return_held_q <= destination_return_data;
      end
    end
  end

endmodule
