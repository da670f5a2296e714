`timescale 1ns/1ps

module pjc_scan_tb;

  parameter int CHAINS = 4;
  localparam real PERIOD = 10.0;          // shift mode
  localparam int  STRIPES = 16;           // 0011 repeated
  localparam int  PATTERN = STRIPES + CHAINS + 4;
  localparam int  MAX_REPORTED = 4;       // mismatches printed per chain

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay open. With scan_en high every scan flop takes SI
  // and every clock gate is open, so they cannot reach the chains.
  `LEVEL dut (
    .clk      (clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  int parity [CHAINS];
  int mismatches [CHAINS];
  int flush = 0;

  // Chain c shifts 0011 repeated, then a one in slot c of CHAINS slots, so
  // that two chains swapped or joined give a different output.
  function automatic logic pattern_bit(input int chain, input int index);
    if (index < 0 || index >= PATTERN)
      return 1'b0;
    if (index < STRIPES)
      return index % 4 >= 2;
    return index - STRIPES == chain;
  endfunction

  function automatic logic stream_bit(input int chain, input int cycle);
    return pattern_bit(chain, cycle - flush);
  endfunction

  // EXPECTED CHAINS
  // One line per chain: its length in flops and 1 where it inverts.
  task automatic read_chains();
    string file_name;
    int    file;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("no +chains=FILE given");
      $display("SCAN FAIL");
      $finish(0);
    end
    file = $fopen(file_name, "r");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (file == 0 || $fscanf(file, "%d %d", length[chain], parity[chain]) != 2 || length[chain] < 1) begin
        $display("%s gives no length for chain %0d", file_name, chain);
        $display("SCAN FAIL");
        $finish(0);
      end
      flush = length[chain] > flush ? length[chain] : flush;
    end
    $fclose(file);
  endtask

  // SHIFT
  // Every chain is first filled from its input, then the pattern follows.
  // Each output is compared from the end of the fill for its own length plus
  // the pattern length.
  initial begin
    int   failed;
    logic expected;

    read_chains();
    @(posedge clk);
    for (int cycle = 0; cycle < 2 * flush + PATTERN; cycle++) begin
      #(PERIOD / 8);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_bit(chain, cycle);

      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= flush && cycle < flush + length[chain] + PATTERN) begin
          expected = stream_bit(chain, cycle - length[chain]) ^ parity[chain][0];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= MAX_REPORTED)
              $display("chain %0d: bit %0d of the pattern window is %b, expected %b",
                       chain, cycle - flush, scan_out[chain], expected);
          end
        end
      end
      @(posedge clk);
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string kind;

      kind = parity[chain] ? "inverting" : "not inverting";
      $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong", chain, length[chain], kind,
               mismatches[chain], length[chain] + PATTERN);
      if (mismatches[chain] > 0)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish(0);
  end

endmodule
