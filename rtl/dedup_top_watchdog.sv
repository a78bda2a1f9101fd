// Watermark watchdog of one port.
module dedup_top_watchdog (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] limit,             // core cycles, 0 disables
  input  logic        present,
  input  logic        nonempty,
  input  logic        wmark_valid,
  input  logic [47:0] wmark_time,
  input  logic        wmark_valid_next,
  input  logic [47:0] wmark_time_next,
  output logic        expired
);

  logic [15:0] count;
  logic        moved;

  assign moved = (wmark_valid_next != wmark_valid) | (wmark_time_next != wmark_time);

  // Counting stops at the limit; only a moving watermark or a port reset
  // ends the expiry, a queued descriptor does not.
  always_ff @(posedge clk) begin
    if (reset || !present || moved || nonempty) begin
      count <= 16'd0;
    end else if (count < limit) begin
      count <= count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !present || moved) begin
      expired <= 1'b0;
    end else if (limit != 16'd0 && count >= limit) begin
      expired <= 1'b1;
    end
  end

endmodule
