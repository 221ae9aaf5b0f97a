// New metadata entry of a write request for each of the 16 old drift values.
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
  output logic [15*DRIFT_BITS-1:0]   new_drifts,      // new drift for old drift d at 4*d+3..4*d
  output logic [14:1]                refresh,         // old drift d forces the lossless refresh
  output logic [3:0]                 kept_fields,     // sectors 3:2 and mode 1:0 without refresh
  output logic [1:0]                 refresh_sectors,
  output logic [STEP_BITS-1:0]       step             // step index when no refresh
);

  logic [1:0] policy;
  logic [4:0] bound;
  logic [3:0] limit;
  logic       fixed_ratio;
  logic [2:0] bound_candidate;
  logic [3:0] bound_units;
  logic [1:0] bound_sectors;

  assign policy = stream_rules[1:0];
  assign bound = stream_rules[6:2];
  assign limit = stream_rules[10:7];
  assign fixed_ratio = pressure && policy[1];

  // BOUNDED CANDIDATE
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

  always_comb begin
    if (fixed_ratio) begin
      step = fixed_candidate;
      kept_fields = {fixed_sectors, MODE_FIXED};
    end else if (policy[0]) begin
      step = bound_candidate;
      kept_fields = {bound_sectors, MODE_BOUNDED};
    end else begin
      step = 3'd0;
      kept_fields = {sectors[1:0], MODE_LOSSLESS};
    end
  end

  assign refresh_sectors = sectors[1:0];

  // NEW DRIFT PER OLD DRIFT
  // Both drift sums are formed before the policy picks one, to keep the path short. The limit
  // lies between 1 and 15, so drift 0 never forces the refresh and drift 15 always does. A
  // refresh takes drift 0 in the bank, whatever the drift given here.
  for (genvar d = 1; d < 15; d++) begin : g_refresh
    assign refresh[d] = ({1'b0, limit} <= 5'(d));
  end

  for (genvar d = 0; d < 15; d++) begin : g_drift
    logic [4:0] fixed_sum;
    logic [4:0] bound_sum;
    logic [3:0] fixed_drift;
    logic [3:0] bound_drift;

    assign fixed_sum = 5'(d) + {1'b0, fixed_units};
    assign bound_sum = 5'(d) + {1'b0, bound_units};
    assign fixed_drift = fixed_sum[4] ? 4'(DRIFT_MAX) : fixed_sum[3:0];
    assign bound_drift = bound_sum[4] ? 4'(DRIFT_MAX) : bound_sum[3:0];

    always_comb begin
      if (fixed_ratio) begin
        new_drifts[4*d +: 4] = fixed_drift;
      end else if (policy[0]) begin
        new_drifts[4*d +: 4] = bound_drift;
      end else begin
        new_drifts[4*d +: 4] = 4'(d);
      end
    end
  end

endmodule
