// Two register stages each way between one partition and its merge queue.
module dedup_top_link (
  input  logic        clk,
  input  logic        reset,

  // PARTITION SIDE
  input  logic        desc_valid,
  input  logic [63:0] desc_signature,
  input  logic [47:0] desc_timestamp,
  input  logic [15:0] desc_handle,
  input  logic        wmark_valid,
  input  logic [47:0] wmark_time,
  input  logic        port_present,
  output logic        desc_credit,

  // MERGE SIDE
  input  logic        pop,
  output logic        stage1_valid,
  output logic [47:0] stage1_timestamp,
  output logic [47:0] stage1_wmark_time,
  output logic        stage2_valid,
  output logic [63:0] stage2_signature,
  output logic [47:0] stage2_timestamp,
  output logic [15:0] stage2_handle,
  output logic        stage2_wmark_valid,
  output logic [47:0] stage2_wmark_time,
  output logic        stage2_present
);

  logic        stage1_wmark_valid;
  logic        stage1_present;
  logic [63:0] stage1_signature;
  logic [15:0] stage1_handle;
  logic        credit_stage1;
  logic        credit_stage2;

  // INBOUND CONTROL
  // A descriptor that arrives with port_present low belongs to a partition
  // that is in reset, so it is dropped here.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage1_wmark_valid <= 1'b0;
      stage1_present <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_wmark_valid <= 1'b0;
      stage2_present <= 1'b0;
    end else begin
      stage1_valid <= desc_valid & port_present;
      stage1_wmark_valid <= wmark_valid & port_present;
      stage1_present <= port_present;
      stage2_valid <= stage1_valid;
      stage2_wmark_valid <= stage1_wmark_valid;
      stage2_present <= stage1_present;
    end
  end

  // INBOUND DATA
  always_ff @(posedge clk) begin
    if (desc_valid) begin
      stage1_signature <= desc_signature;
      stage1_timestamp <= desc_timestamp;
      stage1_handle <= desc_handle;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_signature <= stage1_signature;
      stage2_timestamp <= stage1_timestamp;
      stage2_handle <= stage1_handle;
    end
  end

  always_ff @(posedge clk) begin
    stage1_wmark_time <= wmark_time;
    stage2_wmark_time <= stage1_wmark_time;
  end

  // CREDIT RETURN
  // Credits are dropped while the partition is absent because it reloads
  // its own counter when it leaves reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_stage1 <= 1'b0;
      credit_stage2 <= 1'b0;
    end else begin
      credit_stage1 <= pop & port_present;
      credit_stage2 <= credit_stage1 & port_present;
    end
  end

  assign desc_credit = credit_stage2;

endmodule
