// Scan shift and compare

  // Shift the pattern 1100101 followed by a pseudo-random sequence
  logic pattern [CHAINS][LONGEST + EXTRA];
  int errors = 0;
  int compared = 0;
  logic [15:0] lfsr = 16'hace1;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int n = 0; n < LONGEST + EXTRA; n++) begin
        if (n < 7) begin
          pattern[chain][n] = 7'b1100101 >> (6 - n);
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10] ^ (chain[0])};
          pattern[chain][n] = lfsr[0];
        end
      end
    end
  end

  // Apply a bit at each falling edge and compare before each rising edge
  // Bit n goes in at rising edge n, so a chain of L flip-flops shows it from rising edge n + L - 1 on.
  initial begin
    $display("scan: shifting %0d + %0d bits through %0d chains", LONGEST, EXTRA, CHAINS);
    for (int n = 0; n < LONGEST + EXTRA; n++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_in[chain] = pattern[chain][n];
      end
      #19;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n >= lengths[chain] && n < lengths[chain] + EXTRA) begin
          compared++;
          if (chain_out[chain] !== pattern[chain][n - lengths[chain]]) begin
            if (errors < 10) begin
              $display("scan: chain %0d shows %b before edge %0d, bit %0d sent %b", chain, chain_out[chain], n,
                       n - lengths[chain], pattern[chain][n - lengths[chain]]);
            end
            errors++;
          end
        end
      end
      if (n % 500 == 0) begin
        $display("scan: %0d bits shifted, %0d compared, %0d wrong", n, compared, errors);
      end
    end
    if (errors == 0 && compared == CHAINS * EXTRA) begin
      $display("scan: PASS, every chain returned %0d bits after its length", EXTRA);
    end else begin
      $display("scan: FAIL, %0d of %0d bits wrong", errors, compared);
    end
    $finish;
  end
