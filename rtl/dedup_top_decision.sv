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

  logic [ENTRY_BITS-1:0] buffer [7];     // entries behind the head register
  logic [2:0]            read_pointer;
  logic [2:0]            write_pointer;
  logic [2:0]            buffered;
  logic [3:0]            outstanding;    // popped by the merge, not yet taken
  logic [ENTRY_BITS-1:0] result_entry;
  logic [ENTRY_BITS-1:0] buffer_head;
  logic                  take;
  logic                  head_free;
  logic                  load_head;
  logic                  from_buffer;
  logic                  to_buffer;
  logic                  from_result;

  assign result_entry = {result_port, result_handle, result_drop, result_signature};
  // The pointers wrap at seven, so code 7 never occurs
  always_comb begin
    case (read_pointer)
      3'd1: buffer_head = buffer[1];
      3'd2: buffer_head = buffer[2];
      3'd3: buffer_head = buffer[3];
      3'd4: buffer_head = buffer[4];
      3'd5: buffer_head = buffer[5];
      3'd6: buffer_head = buffer[6];
      default: buffer_head = buffer[0];
    endcase
  end

  // HANDSHAKE
  assign take = dec_valid & dec_ready;
  assign head_free = ~dec_valid | take;
  assign from_buffer = head_free & (buffered != 3'd0);
  assign from_result = head_free & (buffered == 3'd0) & result_valid;
  assign load_head = from_buffer | from_result;
  assign to_buffer = result_valid & ~from_result;

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
    end else if (head_free) begin
      dec_valid <= load_head;
    end
  end

  always_ff @(posedge clk) begin
    if (from_buffer) begin
      {dec_port, dec_handle, dec_drop, dec_signature} <= buffer_head;
    end else if (from_result) begin
      {dec_port, dec_handle, dec_drop, dec_signature} <= result_entry;
    end
  end

  // BUFFER
  always_ff @(posedge clk) begin
    if (to_buffer) begin
      buffer[write_pointer] <= result_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      buffered <= 3'd0;
    end else begin
      if (to_buffer) begin
        write_pointer <= (write_pointer == 3'd6) ? 3'd0 : write_pointer + 3'd1;
      end
      if (from_buffer) begin
        read_pointer <= (read_pointer == 3'd6) ? 3'd0 : read_pointer + 3'd1;
      end
      buffered <= buffered + {2'd0, to_buffer} - {2'd0, from_buffer};
    end
  end

  // OUTSTANDING COUNT
  // Counts every descriptor from its pop to its hand-over, so the lookups in
  // flight and the queued decisions together never exceed the eight places.
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + {3'd0, issue} - {3'd0, take};
    end
  end

  assign full = outstanding[3];

endmodule
