// Decision queue of eight entries in front of the decision outputs.
module dedup_top_decision (
  input  logic        clk,
  input  logic        reset,

  // LOOKUP RESULTS
  input  logic        result_valid,
  input  logic [1:0]  result_port,
  input  logic [15:0] result_handle,
  input  logic        result_drop,
  input  logic [63:0] result_signature,

  // ROOM FOR THE MERGE
  input  logic        issue,
  output logic        full,

  // DECISION OUTPUTS
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [1:0]  dec_port,
  output logic [15:0] dec_handle,
  output logic        dec_drop,
  output logic [63:0] dec_signature
);

  localparam int ENTRY_BITS = 83;

  logic [ENTRY_BITS-1:0] buffer [8];
  logic [3:0]            read_pointer;   // bit 3 is the lap
  logic [3:0]            write_pointer;
  logic [7:0]            outstanding;    // thermometer, popped by the merge and not yet taken
  logic [ENTRY_BITS-1:0] result_entry;
  logic [ENTRY_BITS-1:0] next_entry;
  logic                  buffer_empty;
  logic                  available;
  logic                  take;
  logic                  head_free;
  logic                  load_head;
  logic                  count_up;
  logic                  count_down;

  assign result_entry = {result_port, result_handle, result_drop, result_signature};

  // BUFFER
  // Every result is written, also one that goes straight to the head, so
  // that the write side never waits for dec_ready. The head then skips it.
  always_ff @(posedge clk) begin
    if (result_valid) begin
      buffer[write_pointer[2:0]] <= result_entry;
    end
  end

  assign buffer_empty = read_pointer == write_pointer;
  assign available = ~buffer_empty | result_valid;
  assign next_entry = buffer_empty ? result_entry : buffer[read_pointer[2:0]];

  // HANDSHAKE
  // dec_ready only enables the head and the read pointer, so it passes two
  // gates before the registers.
  assign take = dec_valid & dec_ready;
  assign head_free = ~dec_valid | dec_ready;
  assign load_head = head_free & available;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
    end else begin
      if (result_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (load_head) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
    end else if (head_free) begin
      dec_valid <= available;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      {dec_port, dec_handle, dec_drop, dec_signature} <= next_entry;
    end
  end

  // OUTSTANDING COUNT
  // Counts every descriptor from its pop to its hand-over, so the lookups in
  // flight and the queued decisions together never exceed the eight places.
  // A thermometer code moves by one place, so take only selects a shift.
  assign count_up = issue & ~take;
  assign count_down = take & ~issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 8'd0;
    end else if (count_up) begin
      outstanding <= {outstanding[6:0], 1'b1};
    end else if (count_down) begin
      outstanding <= {1'b0, outstanding[7:1]};
    end
  end

  assign full = outstanding[7];

endmodule
