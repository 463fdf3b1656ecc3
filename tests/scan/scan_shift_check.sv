// Scan shift checker

`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS = 6
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  int unsigned cycles;
  bit          pattern [CHAINS][$];
  logic        seen [CHAINS][$];
  int unsigned errors [CHAINS];
  int unsigned failed;

  initial begin
    // Read the expected chains
    failed = 0;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan shift: FAIL, no +cycles given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int unsigned value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("scan shift: FAIL, no expected length for chain %0d", chain);
        $finish;
      end
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("scan shift: FAIL, no expected inversion for chain %0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      errors[chain] = 0;
      if (length[chain] + 16 > cycles) begin
        $display("scan shift: FAIL, chain %0d of %0d flops is longer than the run", chain, length[chain]);
        $finish;
      end
    end
    $display("scan shift: %0d chains, %0d shift cycles", CHAINS, cycles);

    // Shift a random pattern into every chain and record what leaves
    scan_in = 'x;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        seen[chain].push_back(scan_out[chain]);
        value = $urandom_range(1);
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
      if (cycle % 500 == 0)
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
    end

    // Require unknown until the chain is full, then the pattern after exactly its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known;
      int offset;
      first_known = -1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        logic expected;
        if ($isunknown(seen[chain][cycle]) == 0 && first_known < 0)
          first_known = cycle;
        expected = cycle < length[chain] ? 1'bx : pattern[chain][cycle - length[chain]] ^ invert[chain];
        if (seen[chain][cycle] !== expected) begin
          if (errors[chain] < 3)
            $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     seen[chain][cycle], expected);
          errors[chain]++;
        end
      end

      // Find the delay at which the output matches, to report a wrong length
      offset = errors[chain] ? -1 : length[chain];
      for (int delay = 0; delay + 64 < cycles && offset < 0; delay++) begin
        bit direct;
        bit inverted;
        direct = 1;
        inverted = 1;
        for (int cycle = delay; cycle < cycles; cycle++) begin
          if (seen[chain][cycle] !== pattern[chain][cycle - delay]) direct = 0;
          if (seen[chain][cycle] !== !pattern[chain][cycle - delay]) inverted = 0;
        end
        if (direct || inverted) begin
          offset = delay;
          $display("scan shift: chain %0d shifts over %0d cycles%s", chain, delay, inverted ? ", inverted" : "");
        end
      end

      if (errors[chain]) begin
        $display("scan shift: chain %0d FAIL, %0d of %0d cycles differ (expected %0d flops%s, first known output at cycle %0d)",
                 chain, errors[chain], cycles, length[chain], invert[chain] ? ", inverted" : "", first_known);
        failed++;
      end else begin
        $display("scan shift: chain %0d passed, %0d flops%s", chain, length[chain], invert[chain] ? ", inverted" : "");
      end
    end

    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
