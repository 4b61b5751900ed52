module scan_shift #(
  parameter int CHAINS = 2,
  parameter int FIRST = 0
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                passed,
  output int                failed
);

  // bits compared beyond the longest chain
  localparam int EXTRA = 256;
  localparam int WINDOW = 64;

  int length [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];
  logic [31:0] state [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  int longest;
  int cycles;
  string name;

  // latency at which the output repeats the input, over the last WINDOW cycles
  function automatic int observed(int chain);
    for (int delay = 1; delay < cycles - WINDOW; delay++) begin
      int agreed = 0;
      for (int cycle = cycles - WINDOW; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] == (sent[cycle - delay][chain] ^ delay[0])) begin
          agreed++;
        end
      end
      if (agreed == WINDOW) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    scan_in = '0;
    done = 1'b0;
    passed = 0;
    failed = 0;
    longest = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", FIRST + chain);
      if (!$value$plusargs(name, length[chain])) begin
        $fatal(1, "no +length%0d given", FIRST + chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      errors[chain] = 0;
      compared[chain] = 0;
      state[chain] = 32'h9e37_79b9 ^ (32'(FIRST + chain) * 32'h0101_0101);
    end
    cycles = longest + EXTRA;

    // Each flop inverts (SDFH has only QN), so the output after L cycles is the input
    // of L cycles before, inverted when L is odd. The pattern opens with 0011 so that
    // every flop sees both transitions.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      seen.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] != (sent[cycle - length[chain]][chain] ^ length[chain][0])) begin
            errors[chain]++;
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < 4) begin
          scan_in[chain] = cycle >= 2;
        end else begin
          state[chain] = state[chain] ^ (state[chain] << 13);
          state[chain] = state[chain] ^ (state[chain] >> 17);
          state[chain] = state[chain] ^ (state[chain] << 5);
          scan_in[chain] = state[chain][0];
        end
      end
      sent.push_back(scan_in);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] > 0) begin
        passed++;
        $display("chain %0d: length %0d, observed %0d, %0d bits compared, pass", FIRST + chain,
                 length[chain], observed(chain), compared[chain]);
      end else begin
        failed++;
        $display("chain %0d: length %0d, observed %0d, %0d of %0d bits wrong, FAIL", FIRST + chain,
                 length[chain], observed(chain), errors[chain], compared[chain]);
      end
    end
    done = 1'b1;
  end

endmodule
