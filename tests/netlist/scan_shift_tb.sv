// Scan shift test of the final netlist

`timescale 1ns/1ps

module scan_shift_tb;

  `include "pfe_ports.svh"

  localparam int CHAINS = 8;
  localparam int PERIOD_NS = 10;

  int length [CHAINS];
  int longest;
  int errors;
  int checked [CHAINS];
  logic [CHAINS-1:0] pattern [$];

  // Both clocks shift together, at the shift period
  initial begin
    clk_core = 0;
    forever #(PERIOD_NS / 2) clk_core = ~clk_core;
  end
  assign clk_reg = clk_core;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN FAIL: no +length%0d given", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    $display("scan shift: chain lengths %p", length);

    quiet_inputs();
    scan_en = 1;
    scan_mode = 1;
    rst_core_n = 1;
    rst_reg_n = 1;
    scan_in = '0;
    errors = 0;

    // Shift a random pattern through every chain; after its length in edges, each chain gives it back,
    // inverted once per flop, since every scan flop drives the next from its inverting output.
    for (int edge_count = 1; edge_count <= longest + 200; edge_count++) begin
      logic [CHAINS-1:0] bits;
      bits = $urandom;
      scan_in = bits;
      pattern.push_back(bits);
      @(posedge clk_core);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          logic expected;
          expected = pattern[edge_count - length[chain]][chain] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors < 10) begin
              $display("scan shift: chain %0d at edge %0d gives %b, %b expected", chain, edge_count, scan_out[chain], expected);
            end
            errors++;
          end
          checked[chain]++;
        end
      end
      if (edge_count % 500 == 0) begin
        $display("scan shift: %0d edges, %0d mismatches", edge_count, errors);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0d bits compared", chain, length[chain], checked[chain]);
    end
    if (errors != 0) begin
      $fatal(1, "SCAN FAIL: %0d mismatches", errors);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
