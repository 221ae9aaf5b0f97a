// Tallies of unknown control outputs and of memories found unwritten at the start.
package xcheck_pkg;

  // RESET AND WINDOW
  localparam int RESET_NS = 16;                  // both resets held for four APB cycles
  localparam int FIRST_CYCLE = 2;                // clk cycles after release before the first sample
  localparam int WINDOW_CYCLES = 400;            // covers the rate partition's 256-cycle sweep

  int samples;
  int outputs;
  int unknown_samples[string];
  realtime first_unknown[string];

  int memories;
  int memories_unwritten;

  // SAMPLING
  function automatic void check(string name, logic value);
    if (samples == 0) begin
      outputs++;
    end
    if ($isunknown(value)) begin
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_samples[name]++;
    end
  endfunction

  function automatic void next_sample();
    samples++;
  endfunction

  // MEMORY PROBES
  function automatic void memory_seen(bit unwritten);
    memories++;
    if (unwritten) begin
      memories_unwritten++;
    end
  endfunction

  // VERDICT
  // A failure also raises $error, so that the simulator exits non-zero.
  function automatic void report(string level, int memories_expected);
    string unknown_list;
    bit failed;

    unknown_list = "";
    foreach (unknown_samples[name]) begin
      $display("XCHECK %s: %s unknown in %0d of %0d samples, first at %0.3f ns",
               level, name, unknown_samples[name], samples, first_unknown[name] / 1000.0);
      unknown_list = {unknown_list, " ", name};
    end
    failed = unknown_samples.num() != 0 || samples != WINDOW_CYCLES || outputs == 0
             || memories != memories_expected || memories_unwritten != memories;

    $display("XCHECK %s %s: %0d control outputs, %0d samples from cycle %0d after reset release, %0d unknown; memories %0d of %0d unwritten at start (expected %0d)",
             level, failed ? "FAIL" : "PASS", outputs, samples, FIRST_CYCLE, unknown_samples.num(),
             memories_unwritten, memories, memories_expected);
    if (failed) begin
      $error("XCHECK %s failed:%s", level, unknown_list);
    end
  endfunction

endpackage
