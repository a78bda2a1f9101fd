// One bank cluster of the lookup table: four way macros with the flops at their pins.
module dedup_lookup_bank (
  input  logic         clk,
  input  logic         reset,

  // READ REQUESTS (L1)
  input  logic         lookup_read,
  input  logic [6:0]   lookup_row,
  input  logic         ager_read,
  input  logic [6:0]   ager_row,

  // READ DATA (L3)
  output logic [255:0] lookup_bucket,
  output logic [67:0]  ager_bucket,    // per way: {occupied, first-seen time}

  // WRITE REQUESTS (L5)
  input  logic         clear_write,
  input  logic [6:0]   clear_row,
  input  logic         update_write,
  input  logic [3:0]   update_ways,
  input  logic [6:0]   update_row,
  input  logic [63:0]  update_entry,
  input  logic         ager_write,
  input  logic [3:0]   ager_ways,
  input  logic [6:0]   ager_write_row
);

  logic         lookup_read_q;
  logic         ager_read_q;
  logic [6:0]   read_row_q;
  logic         lookup_select_q;
  logic         ager_select_q;
  logic [255:0] read_data;
  logic [3:0]   write_ways_q;
  logic [6:0]   write_row_q;
  logic [63:0]  write_entry_q;

  // READ ADDRESS FLOPS
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_read_q <= 1'b0;
      ager_read_q <= 1'b0;
      lookup_select_q <= 1'b0;
      ager_select_q <= 1'b0;
    end else begin
      lookup_read_q <= lookup_read;
      ager_read_q <= ager_read;
      lookup_select_q <= lookup_read_q;
      ager_select_q <= ager_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      read_row_q <= lookup_row;
    end else if (ager_read) begin
      read_row_q <= ager_row;
    end
  end

  // WRITE FLOPS
  // Clear, lookup update and ager never meet on one bank in one cycle, so the
  // order below only matters for the clear, which runs alone.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ways_q <= 4'b0000;
    end else if (clear_write) begin
      write_ways_q <= 4'b1111;
    end else if (update_write) begin
      write_ways_q <= update_ways;
    end else if (ager_write) begin
      write_ways_q <= ager_ways;
    end else begin
      write_ways_q <= 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_write) begin
      write_row_q <= clear_row;
      write_entry_q <= 64'd0;
    end else if (update_write) begin
      write_row_q <= update_row;
      write_entry_q <= update_entry;
    end else if (ager_write) begin
      write_row_q <= ager_write_row;
      write_entry_q <= 64'd0;
    end
  end

  // WAY MACROS
  for (genvar way = 0; way < 4; way++) begin : g_way
    dedup_sram_128x64 u_way (
      .write_clk     (clk),
      .write_enable  (write_ways_q[way]),
      .write_address (write_row_q),
      .write_data    (write_entry_q),
      .read_clk      (clk),
      .read_enable   (lookup_read_q | ager_read_q),
      .read_address  (read_row_q),
      .read_data     (read_data[64*way +: 64])
    );
  end

  // READ DATA GATING
  // The macro output holds its last read, and is X before the first one, so
  // both paths are forced to zero unless this bank was read for them.
  assign lookup_bucket = read_data & {256{lookup_select_q}};

  for (genvar way = 0; way < 4; way++) begin : g_ager_way
    assign ager_bucket[17*way +: 17] = {|read_data[64*way+60 +: 4], read_data[64*way+44 +: 16]} & {17{ager_select_q}};
  end

endmodule
