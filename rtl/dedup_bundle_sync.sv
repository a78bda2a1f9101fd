// Continuously running toggle handshake that moves a held word between clock domains.
module dedup_bundle_sync #(
  parameter int WIDTH        = 8,
  parameter int RETURN_WIDTH = 1,
  parameter bit KEEP_RETURN  = 1'b0    // returned word survives a source reset
) (
  input  logic                    source_clk,
  input  logic                    source_reset,
  input  logic [WIDTH-1:0]        source_data,
  output logic [RETURN_WIDTH-1:0] source_return,
  output logic                    source_return_valid,
  input  logic                    destination_clk,
  input  logic                    destination_reset,
  input  logic                    destination_reset_request,   // asynchronous, read only with KEEP_RETURN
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
    end else begin
      source_return_valid <= request_start;
      if (request_start) begin
        request_q <= ~request_q;
      end
    end
  end

  // RETURNED WORD
  if (KEEP_RETURN) begin : g_kept_return
    logic destination_request_seen;
    logic return_skip_q;

    dedup_sync u_destination_request_sync (
      .clk (source_clk),
      .d   (destination_reset_request),
      .q   (destination_request_seen)
    );

    // The first word after a source reset or a seen destination reset request is not taken. It may have been
    // captured before the destination clock stopped, or come from a destination that its reset never reached.
    always_ff @(posedge source_clk) begin
      if (source_reset | destination_request_seen) begin
        return_skip_q <= 1'b1;
      end else if (request_start & ~destination_reset_seen) begin
        return_skip_q <= 1'b0;
      end
    end

    // The destination's reset clears the copy, as it clears what the copy stands for. A source reset leaves it.
    always_ff @(posedge source_clk) begin
      if (destination_reset_seen | destination_request_seen) begin
        source_return <= '0;
      end else if (request_start & ~source_reset & ~return_skip_q) begin
        source_return <= return_held_q;
      end
    end
  end else begin : g_cleared_return
    always_ff @(posedge source_clk) begin
      if (source_clear) begin
        source_return <= '0;
      end else if (request_start) begin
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
