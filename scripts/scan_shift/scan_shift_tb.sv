// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam time PERIOD = 40ns;
  localparam int REPORT_EVERY = 1000;

  logic       shift_clock = 1'b0;
  logic [7:0] scan_in = 'x;
  wire  [7:0] scan_out;

  `include "scan_shift.svh"

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  bit sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  int reset_faults;
  int longest;
  int cycles;
  int failures;

  // Report a reset net that is not high, the first few in full
  task automatic check_resets(int cycle);
    for (int index = 0; index < RESETS; index++) begin
      if (flop_resets[index] !== 1'b1) begin
        reset_faults++;
        if (reset_faults <= 10) begin
          $display("scan: FAIL cycle %0d: reset net %s is %b during shift", cycle, reset_names[index],
                   flop_resets[index]);
        end
      end
    end
  endtask

  // Compare scan_out with the bit sent one chain length earlier
  task automatic check_outputs(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      if (cycle < LENGTHS[chain]) begin
        if (scan_out[chain] !== 1'bx) begin
          early[chain]++;
          if (early[chain] == 1) begin
            $display("scan: FAIL chain %0d shows %b at cycle %0d, before its length of %0d", chain,
                     scan_out[chain], cycle, LENGTHS[chain]);
          end
        end
      end else if (cycle < 3 * LENGTHS[chain]) begin
        expected = sent[chain][cycle - LENGTHS[chain]] ^ INVERTED[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 5) begin
            $display("scan: FAIL chain %0d at cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
          end
        end
      end
    end
  endtask

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTHS[chain] > longest ? LENGTHS[chain] : longest;
      $display("scan: chain %0d has %0d flops%s", chain, LENGTHS[chain], INVERTED[chain] ? ", inverted" : "");
    end
    cycles = 3 * longest;
    $display("scan: shifting %0d cycles of %0d ns, alternating then random bits, %0d reset nets watched",
             cycles, PERIOD / 1ns, RESETS);

    // Sample, then drive the next bit, a quarter period after each falling
    // edge. A chain that ends on a lockup latch changes its output at the
    // falling edge itself.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      #(PERIOD / 4);
      check_outputs(cycle);
      check_resets(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = cycle < LENGTHS[chain] ? cycle[0] : 1'($urandom);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      if (cycle % REPORT_EVERY == 0) begin
        $display("scan: cycle %0d of %0d at %0d ns", cycle, cycles, $time);
      end
    end

    // Sum up each chain
    failures = reset_faults > 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0 || early[chain] > 0 || compared[chain] != 2 * LENGTHS[chain]) begin
        failures++;
        $display("scan: FAIL chain %0d: %0d flops, %0d of %0d bits wrong, %0d known too early", chain,
                 LENGTHS[chain], mismatches[chain], compared[chain], early[chain]);
      end else begin
        $display("scan: PASS chain %0d: %0d flops, %0d bits out after exactly %0d cycles", chain,
                 LENGTHS[chain], compared[chain], LENGTHS[chain]);
      end
    end
    if (reset_faults > 0) begin
      $display("scan: FAIL %0d reset samples were not high during shift", reset_faults);
    end else begin
      $display("scan: PASS every reset net stayed high for all %0d cycles", cycles);
    end
    if (failures > 0) begin
      $fatal(1, "scan: FAIL %0d checks failed", failures);
    end
    $display("scan: PASS all %0d chains", CHAINS);
    $finish;
  end

endmodule
