// Scan shift through every chain of a scan-inserted netlist.
`timescale 1ns/10ps

module scan_flush_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_FLOPS = 500;
  localparam int SEARCH = 1000;         // longest delay looked for
  localparam int WINDOW = 64;           // bits that must match at that delay
  localparam int CYCLES = SEARCH + WINDOW;
  localparam real SHIFT_PERIOD = 40.0;

  // SHIFT CLOCK
  logic shift_clk = 1'b0;

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  // DEVICE
  logic [CHAINS-1:0] chain_in;
  wire  [CHAINS-1:0] chain_out;

  scan_dut u_dut (
    .shift_clk (shift_clk),
    .chain_in  (chain_in),
    .chain_out (chain_out)
  );

  // PATTERN
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[cycle][chain] = state[0];
      end
    end
  end

  // SHIFT
  // Inputs change and outputs are read away from the rising edge. The sample
  // is taken 1 ns after the input change so a chain without a flop shows as delay 0.
  initial begin
    int failures;
    int longest;

    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      chain_in = pattern[cycle];
      #1;
      observed[cycle] = chain_out;
      @(negedge shift_clk);
    end

    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = -1;
      for (int delay = 0; delay <= SEARCH && length < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          if (observed[cycle][chain] !== pattern[cycle - delay][chain]) match = 1'b0;
        end
        if (match) length = delay;
      end

      if (length < 0) begin
        $display("chain %0d: pattern not returned within %0d shifts", chain, SEARCH);
        failures++;
      end else if (length == 0) begin
        $display("chain %0d: no flop, scan_out follows scan_in", chain);
        failures++;
      end else if (length > MAX_FLOPS) begin
        $display("chain %0d: %0d flops, longer than %0d", chain, length, MAX_FLOPS);
        failures++;
      end else begin
        $display("chain %0d: %0d flops", chain, length);
      end
      if (length > longest) longest = length;
    end

    if (failures == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, longest %0d flops", CHAINS, longest);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
