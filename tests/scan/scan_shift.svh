// Scan shift and compare

  // Send alternating bits, then pseudo-random bits until the random part has left the longest chain
  localparam int ALTERNATING = LONGEST + EXTRA;
  localparam int RANDOM = LONGEST + EXTRA;
  localparam int TOTAL = ALTERNATING + RANDOM + LONGEST;
  localparam int SEARCH = LONGEST + EXTRA;
  logic sent [CHAINS][TOTAL];
  logic seen [CHAINS][TOTAL];
  logic [15:0] lfsr = 16'hace1;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int n = 0; n < TOTAL; n++) begin
        if (n < ALTERNATING) begin
          sent[chain][n] = n[0];
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10] ^ (chain[0])};
          sent[chain][n] = lfsr[0];
        end
      end
    end
  end

  // Apply a bit at each falling edge and sample the chain ends before each rising edge
  // Bit n goes in at rising edge n, so a chain of L flip-flops shows it from rising edge n + L - 1 on.
  initial begin
    $display("scan: shifting %0d alternating and %0d random bits through %0d chains at 25 MHz", ALTERNATING,
             TOTAL - ALTERNATING, CHAINS);
    for (int n = 0; n < TOTAL; n++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_in[chain] = sent[chain][n];
      end
      #19;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][n] = chain_out[chain];
      end
      if (n % 1000 == 0) begin
        $display("scan: %0d bits shifted", n);
      end
    end
    check_chains();
    $finish;
  end

  // Measure each chain, then compare both patterns at the measured length
  // The length is the delay at which every random bit that has come out matches, either way up.
  task automatic check_chains();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      logic flipped;
      int delay;
      int wrong [2];
      int compared [2];
      string direction;
      measured = 0;
      flipped = 1'b0;
      for (int lag = 1; lag <= SEARCH && measured == 0; lag++) begin
        for (int polarity = 0; polarity < 2 && measured == 0; polarity++) begin
          bit match;
          match = 1'b1;
          for (int n = ALTERNATING + lag; n < TOTAL && match; n++) begin
            match = seen[chain][n] === (sent[chain][n - lag] ^ polarity[0]);
          end
          if (match) begin
            measured = lag;
            flipped = polarity[0];
          end
        end
      end

      delay = measured > 0 ? measured : lengths[chain];
      for (int part = 0; part < 2; part++) begin
        wrong[part] = 0;
        compared[part] = 0;
      end
      for (int n = delay; n < TOTAL; n++) begin
        int part;
        part = n - delay < ALTERNATING ? 0 : 1;
        compared[part]++;
        if (seen[chain][n] !== (sent[chain][n - delay] ^ inverted[chain])) begin
          if (wrong[0] + wrong[1] < 5) begin
            $display("scan: chain %0d shows %b before edge %0d, bit %0d sent %b", chain, seen[chain][n], n, n - delay,
                     sent[chain][n - delay]);
          end
          wrong[part]++;
        end
      end

      if (measured == 0) begin
        $display("scan: chain %0d has no length up to %0d at which the random pattern arrives, expected %0d", chain,
                 SEARCH, lengths[chain]);
      end else begin
        if (flipped == inverted[chain]) begin
          direction = flipped ? "inverted as expected" : "not inverted";
        end else begin
          direction = flipped ? "inverted unexpectedly" : "not inverted, inversion expected";
        end
        $display("scan: chain %0d measures %0d flip-flops, expected %0d, %s", chain, measured, lengths[chain],
                 direction);
      end
      $display("scan: chain %0d alternating pattern, %0d of %0d bits intact", chain, compared[0] - wrong[0],
               compared[0]);
      $display("scan: chain %0d random pattern, %0d of %0d bits intact", chain, compared[1] - wrong[1], compared[1]);
      if (measured == lengths[chain] && flipped == inverted[chain] && wrong[0] == 0 && wrong[1] == 0
          && compared[0] == ALTERNATING && compared[1] >= RANDOM) begin
        $display("scan: chain %0d PASS", chain);
      end else begin
        $display("scan: chain %0d FAIL", chain);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan: every chain of %0d returned both patterns intact", CHAINS);
      $display("scan: PASS");
    end else begin
      $display("scan: %0d of %0d chains failed", failed, CHAINS);
      $display("scan: FAIL");
    end
  endtask
