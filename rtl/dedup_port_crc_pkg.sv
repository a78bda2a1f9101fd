// CRC-64 (ECMA-182, MSB first) matrices evaluated at elaboration.
package dedup_port_crc_pkg;

  localparam logic [63:0] POLYNOMIAL = 64'h42F0_E1EB_A9EA_3693;

  // Advances a CRC state over a run of zero message bits.
  function automatic logic [63:0] advance_zeros(input logic [63:0] state, input int bits);
    logic [63:0] value;
    value = state;
    for (int step = 0; step < bits; step++) begin
      value = {value[62:0], 1'b0} ^ (value[63] ? POLYNOMIAL : 64'd0);
    end
    return value;
  endfunction

  // Column j is the image of state bit j after the given number of zero bits.
  function automatic logic [63:0][63:0] shift_matrix(input int bits);
    logic [63:0][63:0] matrix;
    for (int column = 0; column < 64; column++) begin
      matrix[column] = advance_zeros(64'd1 << column, bits);
    end
    return matrix;
  endfunction

  // Column d is the CRC, from a zero state, of a 16-byte chunk with only bit d set.
  // Byte b of the chunk is bits [8b+7:8b] and is fed bit 7 first.
  function automatic logic [127:0][63:0] chunk_matrix();
    logic [127:0][63:0] matrix;
    logic [63:0]        value;
    value = POLYNOMIAL;
    for (int position = 127; position >= 0; position--) begin
      matrix[8 * (position / 8) + 7 - (position % 8)] = value;
      value = advance_zeros(value, 1);
    end
    return matrix;
  endfunction

  // Row r of a transposed matrix marks the input bits that feed output bit r.
  function automatic logic [63:0][63:0] rows64(input logic [63:0][63:0] matrix);
    logic [63:0][63:0] rows;
    for (int row = 0; row < 64; row++) begin
      for (int column = 0; column < 64; column++) begin
        rows[row][column] = matrix[column][row];
      end
    end
    return rows;
  endfunction

  function automatic logic [63:0][127:0] rows128(input logic [127:0][63:0] matrix);
    logic [63:0][127:0] rows;
    for (int row = 0; row < 64; row++) begin
      for (int column = 0; column < 128; column++) begin
        rows[row][column] = matrix[column][row];
      end
    end
    return rows;
  endfunction

  // Products are taken row by row as parities, which simulate as whole-word operations.
  function automatic logic [63:0] multiply64(input logic [63:0][63:0] rows, input logic [63:0] vector);
    logic [63:0] product;
    for (int row = 0; row < 64; row++) begin
      product[row] = ^(rows[row] & vector);
    end
    return product;
  endfunction

  function automatic logic [63:0] multiply128(input logic [63:0][127:0] rows, input logic [127:0] vector);
    logic [63:0] product;
    for (int row = 0; row < 64; row++) begin
      product[row] = ^(rows[row] & vector);
    end
    return product;
  endfunction

endpackage
