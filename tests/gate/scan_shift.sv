// ============================================================================
// scan_shift.sv : shift and compare through every scan chain
// ============================================================================
module scan_shift #(
  parameter int CHAINS = 4,
  parameter int MARGIN = 32,
  parameter int DEPTH  = 8192
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  typedef enum int {FLUSH, WALK, ALTERNATE, RANDOM, PHASES} phase_t;

  int expected [CHAINS];
  int measured [CHAINS];
  int ones     [CHAINS];
  int unknown  [CHAINS];
  int errors   [CHAINS][PHASES];
  int longest;
  int phase_cycles;
  int total;
  int failed;

  logic [CHAINS-1:0] sent [DEPTH];
  logic [CHAINS-1:0] seen;

  // Pseudo-random bits from a fixed seed, so a failing run repeats exactly
  int unsigned random_state = 32'h2545_f491;

  function automatic logic random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[0];
  endfunction

  initial begin
    done    = 1'b0;
    scan_in = '0;
    failed  = 0;
    longest = 0;

    // Expected lengths from the chain report
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), expected[c])) begin
        $display("chain %0d: no expected length given", c);
        expected[c] = 0;
      end
      measured[c] = 0;
      ones[c]     = 0;
      unknown[c]  = 0;
      for (int p = 0; p < PHASES; p++) begin
        errors[c][p] = 0;
      end
      longest = expected[c] > longest ? expected[c] : longest;
    end

    phase_cycles = longest + MARGIN;
    total        = PHASES * phase_cycles;
    if (total >= DEPTH) begin
      $fatal(1, "chains of %0d flops exceed the pattern store", longest);
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    // Cycle n (from 1) shifts in sent[n]. Zeros flush the unknown start
    // state, a single one measures each chain, 0011 exercises every
    // transition, and random bits of each chain's own find crossed chains.
    for (int n = 1; n <= total; n++) begin
      int offset;
      offset = (n - 1) % phase_cycles;
      case (phase_t'((n - 1) / phase_cycles))
        FLUSH:     sent[n] = '0;
        WALK:      sent[n] = offset == 0 ? '1 : '0;
        ALTERNATE: sent[n] = (offset / 2) % 2 ? '1 : '0;
        default: begin
          for (int c = 0; c < CHAINS; c++) begin
            sent[n][c] = random_bit();
          end
        end
      endcase
    end

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------
    // The input is driven and the output sampled on the falling edge, so
    // nothing changes at the rising edge that shifts the chains. After
    // cycle n a chain of length L shows sent[n - L + 1].
    for (int n = 1; n <= total; n++) begin
      phase_t phase;
      phase   = phase_t'((n - 1) / phase_cycles);
      scan_in = sent[n];
      @(posedge clk);
      @(negedge clk);
      seen = scan_out;

      for (int c = 0; c < CHAINS; c++) begin
        if (n >= expected[c] && expected[c] > 0) begin
          if ($isunknown(seen[c])) begin
            unknown[c]++;
          end else if (seen[c] !== sent[n - expected[c] + 1][c]) begin
            errors[c][phase]++;
          end
        end
        if (phase == WALK && seen[c] === 1'b1) begin
          ones[c]++;
          if (measured[c] == 0) begin
            measured[c] = n - phase_cycles;
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Chain table
    // ------------------------------------------------------------------------
    $display("chain  expected  measured  ones  flush  walk  0011  random  unknown  result");
    for (int c = 0; c < CHAINS; c++) begin
      bit good;
      good = expected[c] > 0 && measured[c] == expected[c] && ones[c] == 1 && unknown[c] == 0;
      for (int p = 0; p < PHASES; p++) begin
        good &= errors[c][p] == 0;
      end
      failed += !good;
      $display("%5d  %8d  %8d  %4d  %5d  %4d  %4d  %6d  %7d  %s", c, expected[c],
               measured[c], ones[c], errors[c][FLUSH], errors[c][WALK], errors[c][ALTERNATE],
               errors[c][RANDOM], unknown[c], good ? "pass" : "FAIL");
    end

    if (failed) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, longest %0d flops, %0d shift cycles",
               CHAINS, longest, total);
    end
    done = 1'b1;
  end

endmodule
