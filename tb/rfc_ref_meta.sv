// Reference mode decision, drift and metadata cache geometry.
package rfc_ref_meta;

  import rfc_pkg::*;
  import rfc_ref_codec::*;

  typedef struct packed {
    bit [1:0] mode;
    bit [2:0] candidate;
    bit [1:0] sectors;
    bit [3:0] drift;
  } decision_t;

  // STREAM CONFIGURATION
  localparam bit [31:0] STREAM_CFG_RESET = 32'h0000_0F01;
  localparam bit [31:0] STREAM_CFG_MASK = 32'h0000_0F73;

  function automatic bit [31:0] stream_cfg(bit bounded, bit fixed, int bound, int limit);
    return {20'd0, 4'(limit), 1'b0, 3'(bound), 2'b00, fixed, bounded};
  endfunction

  function automatic int cfg_limit(bit [31:0] cfg);
    return (cfg[11:8] == 4'd0) ? 1 : int'(cfg[11:8]);
  endfunction

  // MODE DECISION
  function automatic decision_t decide(bit [31:0] cfg, int drift, bit pressure, candidates_t all);
    /* verilator no_inline_task */
    decision_t decision;
    int chosen;
    int total;

    // refresh
    if (drift >= cfg_limit(cfg)) begin
      decision.mode = MODE_LOSSLESS;
      decision.candidate = 3'd0;
      decision.sectors = all[0].sectors;
      decision.drift = 4'd0;
      return decision;
    end

    // fixed ratio under pressure
    if (pressure && cfg[1]) begin
      chosen = CAND_CLAMPED;
      for (int candidate = 4; candidate >= 1; candidate--) begin
        if (all[candidate].sectors == 2'd1) begin
          chosen = candidate;
        end
      end
      total = drift + int'(all[chosen].units);
      decision.mode = MODE_FIXED;
      decision.candidate = 3'(chosen);
      decision.sectors = all[chosen].sectors;
      decision.drift = 4'((total > DRIFT_MAX) ? DRIFT_MAX : total);
      return decision;
    end

    // bounded
    if (cfg[0]) begin
      chosen = int'(cfg[6:4]);
      total = drift + int'(all[chosen].units);
      decision.mode = MODE_BOUNDED;
      decision.candidate = 3'(chosen);
      decision.sectors = all[chosen].sectors;
      decision.drift = 4'((total > DRIFT_MAX) ? DRIFT_MAX : total);
      return decision;
    end

    // lossless
    decision.mode = MODE_LOSSLESS;
    decision.candidate = 3'd0;
    decision.sectors = all[0].sectors;
    decision.drift = 4'(drift);
    return decision;
  endfunction

  // Drift values that remain possible after a write, given the possible old values and the
  // pressure states possible at its decision. It is zero when the observed mode and step cannot
  // follow from them.
  function automatic bit [15:0] drift_after(bit [31:0] cfg, bit [15:0] old_drift, bit maybe_low,
                                            bit maybe_high, candidates_t all, bit [1:0] mode,
                                            int candidate);
    /* verilator no_inline_task */
    bit [15:0] possible;
    decision_t decision;
    possible = '0;
    for (int drift = 0; drift <= DRIFT_MAX; drift++) begin
      if (old_drift[drift]) begin
        for (int pressure = 0; pressure <= 1; pressure++) begin
          if ((pressure == 0 && !maybe_low) || (pressure == 1 && !maybe_high)) begin
            continue;
          end
          decision = decide(cfg, drift, 1'(pressure), all);
          if (decision.mode == mode && int'(decision.candidate) == candidate) begin
            possible[decision.drift] = 1'b1;
          end
        end
      end
    end
    return possible;
  endfunction

  // FILL IN ERROR
  // A fill answered with an error installs its line as never written, so a decision on a tile of that line may
  // start from drift 0 whatever the store holds.
  localparam bit [15:0] DRIFT_NEVER_WRITTEN = 16'h0001;

  function automatic bit [15:0] drift_before(bit [15:0] stored, bit lost_fill);
    return lost_fill ? (stored | DRIFT_NEVER_WRITTEN) : stored;
  endfunction

  // Strobes of a writeback beat: the entries whose mode is not 0, so that the store keeps the others.
  function automatic bit [AXI_DATA_BITS/8-1:0] meta_strobe(bit [AXI_DATA_BITS-1:0] beat);
    /* verilator no_inline_task */
    bit [AXI_DATA_BITS/8-1:0] strobe;
    for (int index = 0; index < AXI_DATA_BITS / 8; index++) begin
      strobe[index] = beat[8*index +: 2] != MODE_NONE;
    end
    return strobe;
  endfunction

  // PRESSURE
  localparam int PRESS_BACKLOG_MAX = 1023;
  localparam bit [31:0] PRESS_ZERO_MASK = 32'h7800_F800;

  function automatic int press_level(int backlog, int cong);
    return ((backlog > PRESS_BACKLOG_MAX) ? PRESS_BACKLOG_MAX : backlog) + cong;
  endfunction

  // The flag in the cycle after a cycle at this level.
  function automatic bit press_flag_next(bit flag, int level, int on, int off);
    if (level >= on) begin
      return 1'b1;
    end
    if (level < off) begin
      return 1'b0;
    end
    return flag;
  endfunction

  // Whether the flag may be high, or low, after a cycle whose level lies anywhere from lower to
  // upper.
  function automatic bit press_may_high(bit may_high, int upper, int on, int off);
    return upper >= on || (may_high && upper >= off);
  endfunction

  function automatic bit press_may_low(bit may_low, int lower, int on, int off);
    return lower < off || (may_low && lower < on);
  endfunction

  // PRESS_ON as read from release 1.2 on
  function automatic bit [31:0] press_on_read(int threshold, int level, bit flag);
    return {flag, 4'd0, 11'(level), 5'd0, 11'(threshold)};
  endfunction

  // CACHE GEOMETRY
  function automatic bit [TILE_BITS-1:0] tile_of(bit [ADDR_BITS-1:0] address);
    return address[ADDR_BITS-1:7];
  endfunction

  function automatic bit [18:0] line_of(bit [TILE_BITS-1:0] tile);
    return tile[24:6];
  endfunction

  function automatic bit [7:0] row_index(bit [TILE_BITS-1:0] tile);
    /* verilator no_inline_task */
    bit [7:0] reversed;
    for (int index = 0; index < 8; index++) begin
      reversed[7 - index] = tile[14 + index];
    end
    return tile[13:6] ^ reversed;
  endfunction

  function automatic bit [TAG_BITS-1:0] tag_of(bit [TILE_BITS-1:0] tile);
    return tile[24:14];
  endfunction

  function automatic bit [ADDR_BITS-1:0] meta_line_address(bit [ADDR_BITS-1:0] base,
                                                           bit [18:0] line);
    return {base[ADDR_BITS-1:6], 6'd0} + {7'd0, line, 6'd0};
  endfunction

endpackage
