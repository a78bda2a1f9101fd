// Four-state reset check: no control output of dedup_top is unknown after reset.
`timescale 1ns/1ps

module dedup_xcheck_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [3:0] port_clk = 4'b0;

  // +unclocked_port=N keeps that port's clock low from time 0, through its reset and after it.
  int unclocked_port = -1;
  initial void'($value$plusargs("unclocked_port=%d", unclocked_port));

  always #0.33895 core_clk = ~core_clk;
  always #2.5 ring_clk = ~ring_clk;
  always #0.555 if (unclocked_port != 0) port_clk[0] = ~port_clk[0];
  always #0.5551 if (unclocked_port != 1) port_clk[1] = ~port_clk[1];
  always #0.5549 if (unclocked_port != 2) port_clk[2] = ~port_clk[2];
  always #0.5552 if (unclocked_port != 3) port_clk[3] = ~port_clk[3];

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
  logic [3:0] clocked_ports = 4'hf;

  // The in_ready of a port without a clock comes from a register that never loads, and no MAC samples it.
  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown({in_ready & clocked_ports, dec_valid})) begin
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
    if (checking && ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
      unknown_count++;
      $display("XCHECK unknown ring_out_data %h at %0.1f ns", ring_out_data, $realtime);
    end
  end

  // RING READS
  logic [15:0] ring_answer [$];
  int ring_failures = 0;

  always @(posedge ring_clk) if (ring_out_valid === 1'b1) ring_answer.push_back(ring_out_data);

  task automatic ring_read(input int hop, input logic [10:0] address, output logic [15:0] value);
    int waited;
    ring_answer.delete();
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {2'b10, 3'(hop), address};
    @(posedge ring_clk);
    ring_in_data <= 16'h0000;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 16'hxxxx;
    waited = 0;
    while (ring_answer.size() < 2 && waited < 50) begin
      @(posedge ring_clk);
      waited++;
    end
    value = 'x;
    if (ring_answer.size() < 2 || ring_answer[0] !== {2'b11, 3'd0, address}) begin
      ring_failures++;
      $display("XCHECK no answer to the read of hop %0d address %h", hop, address);
    end else begin
      value = ring_answer[1];
    end
  endtask

  // Counters of every port, then the top's counters and status. Ports in zero_ports must read 0.
  task automatic read_counters(input logic [3:0] zero_ports);
    logic [15:0] value;
    for (int port = 0; port < 4; port++) begin
      for (int address = 2; address <= 3; address++) begin
        ring_read(port + 1, 11'(address), value);
        if (zero_ports[port] && value !== 16'h0000) begin
          ring_failures++;
          $display("XCHECK port %0d reads %h at address %h, expected 0", port, value, 11'(address));
        end
      end
    end
    for (int address = 3; address <= 7; address++) ring_read(0, 11'(address), value);
  endtask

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

    if (unclocked_port >= 0) clocked_ports[unclocked_port] = 1'b0;

    #60;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    port_rst_n = 4'hf;
    #20;
    checking = 1'b1;
    read_counters(4'hf);

    #200;
    fork
      if (clocked_ports[0]) send_packet(0, 8'h11);
      if (clocked_ports[1]) send_packet(1, 8'h11);
      if (clocked_ports[2]) send_packet(2, 8'h22);
      if (clocked_ports[3]) send_packet(3, 8'h33);
    join
    #300;
    read_counters(~clocked_ports);

    if (unknown_count != 0 || ring_failures != 0 || decisions != $countones(clocked_ports)) begin
      $display("XCHECK FAIL: %0d unknown values, %0d failed ring reads, %0d of %0d decisions", unknown_count,
               ring_failures, decisions, $countones(clocked_ports));
      $error("control outputs unknown after reset");
    end
    else begin
      $display("XCHECK PASS: no control output unknown after reset, %0d decisions known", decisions);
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
