module scan_shift_check #(
  parameter int CHAINS = 2,
  parameter int EXTRA = 64
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  int errors [CHAINS];
  bit pattern [CHAINS][$];
  int longest;
  int failed;
  bit expected;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("no length for chain %0d", chain);
        $finish;
      end
      errors[chain] = 0;
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    scan_in = '0;

    // Every flop passes on the complement of what it holds, so a chain of
    // odd length returns its input inverted.
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + EXTRA) begin
          expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      #1;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], EXTRA);
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d chains broken", failed);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
