`timescale 1ns/1ps

module dedup_merge_probe (
  input logic [3:0]       pop,
  input logic [3:0][15:0] head_handle
);

  always_comb begin
    dedup_tb_pkg::merge_pop = pop;
    dedup_tb_pkg::merge_head_handle = head_handle;
  end

endmodule

// Sign-off leaves this file out because its bench must not reach inside the design. Only
// hold_latency reads the probe, and it fails without it.
bind dedup_top dedup_merge_probe merge_probe (.pop(pop), .head_handle(head_handle));
