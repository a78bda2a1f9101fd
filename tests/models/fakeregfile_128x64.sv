// Simulation model of the two-clock 128x64 register file macro.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  // The collision check compares event times, so they must not be rounded
  // to a coarse default unit.
  timeunit 1ps;
  timeprecision 1ps;

  logic [63:0] memory [128];
  logic [63:0] read_value;

  // Each block drives only its own bookkeeping, so a write and a read at the
  // same time can find each other whichever clock event runs first.
  time         write_time;
  logic [6:0]  write_row;
  bit          write_seen;
  time         read_time;
  logic [6:0]  read_row;
  int unsigned read_number;
  int unsigned poisoned_read;

  initial begin
    write_seen = 1'b0;
    read_number = 0;
    poisoned_read = 32'hffff_ffff;
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $time;
      write_row = waddr_in;
      write_seen = 1'b1;
      if (read_number != 0 && read_time == $time && read_row == waddr_in) begin
        poisoned_read = read_number;
      end
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $time;
      read_row = raddr_in;
      read_number = read_number + 1;
      if (write_seen && write_time == $time && write_row == raddr_in) begin
        read_value <= 'x;
      end else begin
        read_value <= memory[raddr_in];
      end
    end
  end

  assign rdata_out = (poisoned_read == read_number) ? 'x : read_value;

endmodule
