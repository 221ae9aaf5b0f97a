// Mode decision of a write request, up to the drift sum that the bank forms from the old entry.
module rfc_rate_decision
  import rfc_pkg::*;
(
  input  logic [10:0]                stream_rules,    // policy 1:0, bound one-hot 6:2, limit 10:7
  input  logic                       pressure,
  input  logic [2*CANDIDATES-1:0]    sectors,
  input  logic [4*CANDIDATES-1:0]    errors,
  input  logic [2:0]                 fixed_candidate,
  input  logic [3:0]                 fixed_units,
  input  logic [1:0]                 fixed_sectors,
  output logic [3:0]                 units,           // drift added when there is no refresh
  output logic [3:0]                 limit,
  output logic [3:0]                 kept_fields,     // sectors 3:2 and mode 1:0 without refresh
  output logic [1:0]                 refresh_sectors,
  output logic [STEP_BITS-1:0]       step             // step index when there is no refresh
);

  logic [1:0] policy;
  logic [4:0] bound;
  logic       fixed_ratio;
  logic [2:0] bound_candidate;
  logic [3:0] bound_units;
  logic [1:0] bound_sectors;

  assign policy = stream_rules[1:0];
  assign bound = stream_rules[6:2];
  assign limit = stream_rules[10:7];
  assign fixed_ratio = pressure && policy[1];

  // BOUNDED CANDIDATE
  // The clamped candidate is never bounded; it reaches the decision as the fixed-ratio choice.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] clamped_open;
  /* verilator lint_on UNUSEDSIGNAL */

  assign clamped_open = {sectors[2*CAND_CLAMPED +: 2], errors[4*CAND_CLAMPED +: 4]};

  always_comb begin
    bound_candidate = 3'd0;
    bound_units = 4'd0;
    bound_sectors = 2'd0;
    for (int c = 0; c < 5; c++) begin
      bound_candidate = bound_candidate | (bound[c] ? 3'(c) : 3'd0);
      bound_units = bound_units | (bound[c] ? errors[4*c +: 4] : 4'd0);
      bound_sectors = bound_sectors | (bound[c] ? sectors[2*c +: 2] : 2'd0);
    end
  end

  // CHOSEN CANDIDATE
  always_comb begin
    if (fixed_ratio) begin
      step = fixed_candidate;
      units = fixed_units;
      kept_fields = {fixed_sectors, MODE_FIXED};
    end else if (policy[0]) begin
      step = bound_candidate;
      units = bound_units;
      kept_fields = {bound_sectors, MODE_BOUNDED};
    end else begin
      step = 3'd0;
      units = 4'd0;
      kept_fields = {sectors[1:0], MODE_LOSSLESS};
    end
  end

  assign refresh_sectors = sectors[1:0];

endmodule
