// Lane combine: shifts each lane's partial CRC into place and folds them into one beat contribution.
module dedup_port_lane_combine #(
  parameter int HASH_LANES = 8,
  parameter int GROUPS     = (8 + HASH_LANES - 1) / HASH_LANES
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        mask_valid,
  input  logic                        mask_first,
  input  logic                        mask_last,
  input  logic                        mask_sop,
  input  logic                        mask_eop,
  input  logic [6:0]                  mask_empty,
  input  logic [HASH_LANES-1:0][63:0] partials,    // registered by the lanes with mask_valid

  output logic                        beat_valid_q,
  output logic                        beat_sop_q,
  output logic                        beat_eop_q,
  output logic [6:0]                  beat_empty_q,
  output logic [63:0]                 contribution_q
);

  import dedup_port_crc_pkg::*;

  typedef logic [63:0][63:0] matrix_t;

  // Lane i is followed by the bits of the lanes above it in the same group.
  function automatic logic [HASH_LANES-1:0][63:0][63:0] lane_shifts();
    logic [HASH_LANES-1:0][63:0][63:0] shifts;
    for (int lane = 0; lane < HASH_LANES; lane++) begin
      shifts[lane] = rows64(shift_matrix(128 * (HASH_LANES - 1 - lane)));
    end
    return shifts;
  endfunction

  localparam logic [HASH_LANES-1:0][63:0][63:0] LANE_SHIFT = lane_shifts();
  localparam matrix_t GROUP_SHIFT = rows64(shift_matrix(128 * HASH_LANES));

  logic        lane_valid_q;
  logic        lane_last_q;
  logic        lane_sop_q;
  logic        lane_eop_q;
  logic [6:0]  lane_empty_q;
  logic [63:0] group_sum;
  logic [63:0] accumulated;

  // LANE STAGE FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= mask_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_valid) begin
      lane_last_q <= mask_last;
      lane_sop_q <= mask_sop;
      lane_eop_q <= mask_eop;
      lane_empty_q <= mask_empty;
    end
  end

  // SHIFT AND FOLD
  always_comb begin
    group_sum = '0;
    for (int lane = 0; lane < HASH_LANES; lane++) begin
      group_sum = group_sum ^ multiply64(LANE_SHIFT[lane], partials[lane]);
    end
  end

  // Horner accumulation over the groups of a beat: each earlier group moves
  // past the bits of one full group.
  if (GROUPS > 1) begin : g_accumulate
    logic lane_first_q;

    always_ff @(posedge clk) begin
      if (mask_valid) begin
        lane_first_q <= mask_first;
      end
    end

    assign accumulated = lane_first_q ? group_sum : (multiply64(GROUP_SHIFT, contribution_q) ^ group_sum);
  end else begin : g_single
    assign accumulated = group_sum;
  end

  // CONTRIBUTION REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= lane_valid_q & lane_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid_q) begin
      beat_sop_q <= lane_sop_q;
      beat_eop_q <= lane_eop_q;
      beat_empty_q <= lane_empty_q;
      contribution_q <= accumulated;
    end
  end

endmodule
