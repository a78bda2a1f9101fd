// Scan shift check: every chain gives back a random pattern after its own length.
`timescale 1ns/1ps

module dedup_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 74;
`else
  localparam int CHAINS = 16;
`endif
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 128;  // cycles checked past the longest chain

  // SHIFT CLOCK
  // Every clock port runs from this one clock, as in shift mode.
  logic shift_clk = 1'b0;
  always #5 shift_clk = ~shift_clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
`ifdef SCAN_TOP
  dedup_top dut (
    .core_clk    (shift_clk),
    .port0_clk   (shift_clk),
    .port1_clk   (shift_clk),
    .port2_clk   (shift_clk),
    .port3_clk   (shift_clk),
    .ring_clk    (shift_clk),
    .core_rst_n  (1'b0),
    .port0_rst_n (1'b0),
    .port1_rst_n (1'b0),
    .port2_rst_n (1'b0),
    .port3_rst_n (1'b0),
    .ring_rst_n  (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  dedup_port dut (
    .core_clk   (shift_clk),
    .port_clk   (shift_clk),
    .ring_clk   (shift_clk),
    .core_rst_n (1'b0),
    .port_rst_n (1'b0),
    .ring_rst_n (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // CHAIN TABLE
  int length [CHAINS];
  bit parity [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int file;
    int index;
    int chain_length;
    int chain_parity;
    int count = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_parity) == 3) begin
      if (index < 0 || index >= CHAINS || chain_length < 0 || chain_length > MAX_LENGTH) begin
        $fatal(1, "bad line in %s: %0d %0d %0d", path, index, chain_length, chain_parity);
      end
      length[index] = chain_length;
      parity[index] = chain_parity[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "%s lists %0d chains, the design has %0d", path, count, CHAINS);
    end
    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  endtask

  // SHIFT AND COMPARE
  // Inputs change on the falling edge, and scan_out is read there before the next value goes in. After
  // rising edge number c, a chain of length L holds at its end the bit that was shifted in at edge c - L + 1.
  logic [CHAINS-1:0] sent [MAX_LENGTH + EXTRA + 2];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int seed = 1;

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] bits;
    for (int word = 0; word < CHAINS; word += 32) begin
      logic [31:0] draw;
      draw = $urandom;
      for (int offset = 0; offset < 32 && word + offset < CHAINS; offset++) begin
        bits[word + offset] = draw[offset];
      end
    end
    return bits;
  endfunction

  initial begin
    int failed;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_chains();
    failed = 0;
    foreach (checked[chain]) begin
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    sent[1] = random_bits();
    scan_in = sent[1];
    for (int edges = 1; edges <= longest + EXTRA; edges++) begin
      @(negedge shift_clk);
      foreach (length[chain]) begin
        if (length[chain] > 0 && edges >= length[chain]) begin
          logic expected;
          expected = sent[edges - length[chain] + 1][chain] ^ parity[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = edges;
            end
          end
        end
      end
      sent[edges + 1] = random_bits();
      scan_in = sent[edges + 1];
    end

    // REPORT
    foreach (length[chain]) begin
      if (length[chain] == 0) begin
        failed++;
        $display("chain %2d: broken in the netlist, fail", chain);
      end else if (errors[chain] == 0 && checked[chain] > 0) begin
        $display("chain %2d: length %4d, parity %0d, %4d bits checked, pass", chain, length[chain], parity[chain],
                 checked[chain]);
      end else begin
        failed++;
        $display("chain %2d: length %4d, parity %0d, %4d bits checked, %4d wrong from edge %0d, fail", chain,
                 length[chain], parity[chain], checked[chain], errors[chain], first_error[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
