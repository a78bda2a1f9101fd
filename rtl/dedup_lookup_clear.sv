// Table clear after reset, one row of every macro per cycle.
module dedup_lookup_clear (
  input  logic       clk,
  input  logic       reset,
  output logic       clear_write,
  output logic [6:0] clear_row,
  output logic       table_ready
);

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_write <= 1'b1;
      clear_row <= 7'd0;
      table_ready <= 1'b0;
    end else if (clear_write) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        clear_write <= 1'b0;
        table_ready <= 1'b1;
      end
    end
  end

endmodule
