// Register ring node that forwards, answers or applies 16-bit ring accesses.
module dedup_ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        reg_write,
  output logic [10:0] reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;
  localparam logic [1:0] OP_DONE  = 2'b11;

  logic        data_phase_q;   // next valid word is a data word
  logic        access_q;       // this node answers the pending data word
  logic        access_read_q;
  logic [10:0] address_q;

  logic [1:0]  header_op;
  logic [2:0]  header_hop;
  logic        header_request;
  logic        header_here;
  logic [15:0] header_out;
  logic [15:0] data_out;

  // HEADER DECODE
  assign header_op = in_data[15:14];
  assign header_hop = in_data[13:11];
  assign header_request = (header_op == OP_WRITE) | (header_op == OP_READ);
  assign header_here = header_request & (header_hop == 3'd0);

  always_comb begin
    header_out = in_data;
    if (header_here) begin
      header_out[15:14] = OP_DONE;
    end else if (header_request) begin
      header_out[13:11] = header_hop - 3'd1;
    end
  end

  assign data_out = (access_q & access_read_q) ? reg_read_data : in_data;

  // WORD TRACKING
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      data_phase_q <= 1'b0;
      access_q <= 1'b0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        data_phase_q <= ~data_phase_q;
      end
      if (in_valid & ~data_phase_q) begin
        access_q <= header_here;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & ~data_phase_q) begin
      access_read_q <= header_op == OP_READ;
      address_q <= in_data[10:0];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_data <= data_phase_q ? data_out : header_out;
    end
  end

  // REGISTER BUS
  assign reg_write = in_valid & data_phase_q & access_q & ~access_read_q;
  assign reg_address = address_q;
  assign reg_write_data = in_data;

endmodule
