// Shifts a signature through every scan chain and checks it at the far end after exactly the chain's length.
`timescale 1ps / 1ps

module scan_shift_check #(
  parameter int    CHAINS = 1,
  parameter string LEVEL = "",
  parameter int    SIGNATURE_BITS = 64          // bits checked on the longest chain
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int HALF_PERIOD_PS = 5000;          // scan shift clock, 100 MHz

  // CHAIN LIST
  int chain_in[CHAINS];
  int chain_flops[CHAINS];
  bit chain_inverted[CHAINS];
  bit chain_listed[CHAINS];

  // RESULTS
  int right_bits[CHAINS];
  int wrong_bits[CHAINS];
  int first_wrong[CHAINS];

  bit history[CHAINS][$];
  logic [31:0] signature[CHAINS];

  initial clock = 1'b0;
  always #HALF_PERIOD_PS clock = ~clock;

  // Each input gets its own sequence, so that a chain joined to the wrong input shows.
  function automatic bit next_bit(int chain);
    logic [31:0] state;

    state = signature[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    signature[chain] = state;
    return state[0];
  endfunction

  initial begin
    string path;
    int file;
    int out_index;
    int in_index;
    int flops;
    int inverted;
    int longest;
    int shortest;
    int shifts;
    int failed_chains;
    bit failed;

    // READ THE CHAINS
    failed = 1'b0;
    longest = 0;
    shortest = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("SCAN %s: no +chains=FILE", LEVEL);
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("SCAN %s: cannot read %s", LEVEL, path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d %d", out_index, in_index, flops, inverted) == 4) begin
      if (out_index < 0 || out_index >= CHAINS || in_index < 0 || in_index >= CHAINS || chain_listed[out_index]) begin
        $display("SCAN %s: bad chain list line %0d %0d %0d %0d", LEVEL, out_index, in_index, flops, inverted);
        failed = 1'b1;
      end else begin
        chain_listed[out_index] = 1'b1;
        chain_in[out_index] = in_index;
        chain_flops[out_index] = flops;
        chain_inverted[out_index] = inverted != 0;
        longest = flops > longest ? flops : longest;
        shortest = shortest == 0 || flops < shortest ? flops : shortest;
      end
    end
    $fclose(file);
    foreach (chain_listed[chain]) begin
      if (!chain_listed[chain]) begin
        $display("SCAN %s: scan_out[%0d] is not in the chain list", LEVEL, chain);
        failed = 1'b1;
      end
      signature[chain] = 32'h6A09_E667 ^ (32'h9E37_79B9 * (chain + 1));
      first_wrong[chain] = -1;
    end

    // SHIFT
    // Inputs change and outputs are read at the falling edge, half a period away from the shifting edge.
    shifts = longest + SIGNATURE_BITS;
    for (int shift = 1; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain].push_back(next_bit(chain));
        scan_in[chain] = history[chain][shift - 1];
      end
      @(posedge clock);
      @(negedge clock);

      // After n shifts a chain of length L shows the bit presented before shift n - L + 1.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_listed[chain] && shift >= chain_flops[chain]) begin
          if (scan_out[chain] === (history[chain_in[chain]][shift - chain_flops[chain]] ^ chain_inverted[chain])) begin
            right_bits[chain]++;
          end else begin
            wrong_bits[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = shift;
            end
          end
        end
      end
    end

    // VERDICT
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_listed[chain] && (wrong_bits[chain] != 0 || right_bits[chain] == 0)) begin
        $display("SCAN %s: scan_out[%0d] from scan_in[%0d], %0d flops%s: %0d of %0d bits wrong, first after %0d shifts",
                 LEVEL, chain, chain_in[chain], chain_flops[chain], chain_inverted[chain] ? ", inverted" : "",
                 wrong_bits[chain], right_bits[chain] + wrong_bits[chain], first_wrong[chain]);
        failed_chains++;
      end
    end
    failed = failed || failed_chains != 0;
    $display("SCAN %s %s: %0d chains, %0d to %0d flops, %0d shifts, %0d chains wrong",
             LEVEL, failed ? "FAIL" : "PASS", CHAINS, shortest, longest, shifts, failed_chains);
    if (failed) begin
      $error("SCAN %s failed", LEVEL);
    end
    $finish;
  end

endmodule
