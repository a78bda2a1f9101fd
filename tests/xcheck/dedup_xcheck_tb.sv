// Four-state reset check: no control output of dedup_top is unknown after reset.
`timescale 1ns/1ps

module dedup_xcheck_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [3:0] port_clk = 4'b0;

  always #0.33895 core_clk = ~core_clk;
  always #2.5 ring_clk = ~ring_clk;
  always #0.555 port_clk[0] = ~port_clk[0];
  always #0.5551 port_clk[1] = ~port_clk[1];
  always #0.5549 port_clk[2] = ~port_clk[2];
  always #0.5552 port_clk[3] = ~port_clk[3];

  // RESETS
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] port_rst_n = 4'b0;

  // PORT STREAMS
  logic [3:0] in_valid = 4'b0;
  logic [3:0] in_ready;
  logic [1023:0] in_data [4];
  logic [3:0] in_sop = 4'b0;
  logic [3:0] in_eop = 4'b0;
  logic [6:0] in_empty [4];
  logic [47:0] in_timestamp [4];
  logic [6:0] in_l3_offset [4];
  logic [6:0] in_l4_offset [4];
  logic [3:0] in_hdr_kind [4];

  // DECISIONS AND RING
  logic dec_valid;
  logic dec_ready = 1'b1;
  logic [1:0] dec_port;
  logic [15:0] dec_handle;
  logic dec_drop;
  logic [63:0] dec_signature;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'hxxxx;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [73:0] scan_in = '0;
  logic [73:0] scan_out;

  dedup_top dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .port0_clk(port_clk[0]), .port0_rst_n(port_rst_n[0]), .port0_in_valid(in_valid[0]), .port0_in_ready(in_ready[0]),
    .port0_in_data(in_data[0]), .port0_in_sop(in_sop[0]), .port0_in_eop(in_eop[0]), .port0_in_empty(in_empty[0]),
    .port0_in_timestamp(in_timestamp[0]), .port0_in_l3_offset(in_l3_offset[0]), .port0_in_l4_offset(in_l4_offset[0]),
    .port0_in_hdr_kind(in_hdr_kind[0]),
    .port1_clk(port_clk[1]), .port1_rst_n(port_rst_n[1]), .port1_in_valid(in_valid[1]), .port1_in_ready(in_ready[1]),
    .port1_in_data(in_data[1]), .port1_in_sop(in_sop[1]), .port1_in_eop(in_eop[1]), .port1_in_empty(in_empty[1]),
    .port1_in_timestamp(in_timestamp[1]), .port1_in_l3_offset(in_l3_offset[1]), .port1_in_l4_offset(in_l4_offset[1]),
    .port1_in_hdr_kind(in_hdr_kind[1]),
    .port2_clk(port_clk[2]), .port2_rst_n(port_rst_n[2]), .port2_in_valid(in_valid[2]), .port2_in_ready(in_ready[2]),
    .port2_in_data(in_data[2]), .port2_in_sop(in_sop[2]), .port2_in_eop(in_eop[2]), .port2_in_empty(in_empty[2]),
    .port2_in_timestamp(in_timestamp[2]), .port2_in_l3_offset(in_l3_offset[2]), .port2_in_l4_offset(in_l4_offset[2]),
    .port2_in_hdr_kind(in_hdr_kind[2]),
    .port3_clk(port_clk[3]), .port3_rst_n(port_rst_n[3]), .port3_in_valid(in_valid[3]), .port3_in_ready(in_ready[3]),
    .port3_in_data(in_data[3]), .port3_in_sop(in_sop[3]), .port3_in_eop(in_eop[3]), .port3_in_empty(in_empty[3]),
    .port3_in_timestamp(in_timestamp[3]), .port3_in_l3_offset(in_l3_offset[3]), .port3_in_l4_offset(in_l4_offset[3]),
    .port3_in_hdr_kind(in_hdr_kind[3]),
    .dec_valid(dec_valid), .dec_ready(dec_ready), .dec_port(dec_port), .dec_handle(dec_handle), .dec_drop(dec_drop),
    .dec_signature(dec_signature),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data), .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // LIVE TIME OF DAY
  for (genvar port = 0; port < 4; port++) begin : g_time
    initial in_timestamp[port] = 48'd1000;
    always @(posedge port_clk[port]) in_timestamp[port] <= in_timestamp[port] + 48'd1;
  end

  // CONTROL OUTPUT MONITOR
  logic checking = 1'b0;
  int unknown_count = 0;
  int decisions = 0;

  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown({in_ready, dec_valid})) begin
        unknown_count++;
        $display("XCHECK unknown control output at %0t ns: in_ready=%b dec_valid=%b", $realtime, in_ready, dec_valid);
      end
      if (dec_valid === 1'b1) begin
        decisions++;
        if ($isunknown({dec_port, dec_handle, dec_drop})) begin
          unknown_count++;
          $display("XCHECK unknown decision at %0t ns: port=%b handle=%h drop=%b", $realtime, dec_port, dec_handle, dec_drop);
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking && $isunknown(ring_out_valid)) begin
      unknown_count++;
      $display("XCHECK unknown ring_out_valid at %0t ns", $realtime);
    end
  end

  // ONE PACKET PER PORT
  task automatic send_packet(input int port, input logic [7:0] fill);
    @(posedge port_clk[port]);
    while (in_ready[port] !== 1'b1) @(posedge port_clk[port]);
    in_valid[port] <= 1'b1;
    in_sop[port] <= 1'b1;
    in_eop[port] <= 1'b1;
    in_empty[port] <= 7'd64;
    in_data[port] <= {128{fill}};
    in_l3_offset[port] <= 7'd14;
    in_l4_offset[port] <= 7'd34;
    in_hdr_kind[port] <= 4'b0101;
    @(posedge port_clk[port]);
    in_valid[port] <= 1'b0;
    in_sop[port] <= 1'bx;
    in_eop[port] <= 1'bx;
    in_data[port] <= 'x;
  endtask

  // SEQUENCE
  initial begin
    for (int port = 0; port < 4; port++) begin
      in_data[port] = 'x;
      in_empty[port] = 'x;
      in_l3_offset[port] = 'x;
      in_l4_offset[port] = 'x;
      in_hdr_kind[port] = 'x;
    end
    in_sop = 'x;
    in_eop = 'x;

    #60;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    port_rst_n = 4'hf;
    #20;
    checking = 1'b1;

    #200;
    fork
      send_packet(0, 8'h11);
      send_packet(1, 8'h11);
      send_packet(2, 8'h22);
      send_packet(3, 8'h33);
    join
    #300;

    if (unknown_count != 0 || decisions != 4) begin
      $display("XCHECK FAIL: %0d unknown values, %0d of 4 decisions", unknown_count, decisions);
      $error("control outputs unknown after reset");
    end
    else begin
      $display("XCHECK PASS: no control output unknown after reset, 4 decisions known");
    end
    $finish;
  end

  initial begin
    #5000;
    $display("XCHECK FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
