// One hash lane: the CRC of a 16-byte chunk from a zero state, registered.
module dedup_port_hash_lane (
  input  logic         clk,
  input  logic         enable,
  input  logic [127:0] chunk,
  output logic [63:0]  partial_q
);

  import dedup_port_crc_pkg::*;

  localparam logic [63:0][127:0] CHUNK_MATRIX = rows128(chunk_matrix());

  always_ff @(posedge clk) begin
    if (enable) begin
      partial_q <= multiply128(CHUNK_MATRIX, chunk);
    end
  end

endmodule
