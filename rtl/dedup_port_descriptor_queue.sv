// Descriptor queue: two register files written on the port clock and read on the core clock.
module dedup_port_descriptor_queue (
  input  logic        port_clk,
  input  logic        port_reset,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_signature,
  input  logic [63:0] write_meta,
  input  logic [55:0] handshake_word,
  output logic [7:0]  read_pointer,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_signature,
  output logic [63:0] read_meta,
  output logic [55:0] core_word,
  output logic        core_word_valid,
  input  logic [7:0]  core_read_pointer
);

  // STORAGE
  dedup_sram_128x64 u_sig_ram (
    .write_clk     (port_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_signature),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_signature)
  );

  dedup_sram_128x64 u_meta_ram (
    .write_clk     (port_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_meta),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_meta)
  );

  // POINTER CROSSING
  dedup_bundle_sync #(
    .WIDTH        (56),
    .RETURN_WIDTH (8)
  ) u_pointer_sync (
    .source_clk              (port_clk),
    .source_reset            (port_reset),
    .source_data             (handshake_word),
    .source_return           (read_pointer),
    .source_return_valid     (),
    .destination_clk         (core_clk),
    .destination_reset       (core_reset),
    .destination_reset_request (1'b0),
    .destination_data        (core_word),
    .destination_valid       (core_word_valid),
    .destination_return_data (core_read_pointer)
  );

endmodule
