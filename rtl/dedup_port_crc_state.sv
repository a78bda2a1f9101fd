// CRC state update, one beat per cycle, with the signature finished at EOP.
module dedup_port_crc_state (
  input  logic        clk,
  input  logic        beat_valid,
  input  logic        beat_sop,
  input  logic        beat_eop,
  input  logic [6:0]  beat_empty,
  input  logic [63:0] contribution,
  output logic        signature_valid,
  output logic [63:0] signature
);

  import dedup_port_crc_pkg::*;

  localparam logic [63:0][63:0] BEAT_MATRIX = rows64(shift_matrix(1024));
  localparam logic [63:0]       START_STATE = multiply64(BEAT_MATRIX, {64{1'b1}});

  logic [63:0] state_q;
  logic [8:0]  beat_count_q;     // beats so far, modulo 512
  logic [63:0] next_state;
  logic [8:0]  beat_count;
  logic [15:0] length;

  // STATE UPDATE
  assign next_state = (beat_sop ? START_STATE : multiply64(BEAT_MATRIX, state_q)) ^ contribution;
  assign beat_count = beat_sop ? 9'd1 : beat_count_q + 9'd1;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      state_q <= next_state;
      beat_count_q <= beat_count;
    end
  end

  // SIGNATURE
  assign length = {beat_count, 7'd0} - {9'd0, beat_empty};
  assign signature_valid = beat_valid & beat_eop;
  assign signature = next_state ^ {48'd0, length};

endmodule
