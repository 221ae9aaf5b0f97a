// Closed-loop quantizer of one step over the columns of a beat.
module rfc_lane_wr_quantizer
  import rfc_pkg::*;
#(
  parameter int FIELD_BITS = SAMPLE_BITS + 1,
  parameter bit PIPELINED = 1'b0,                // fields one cycle later, off the loop
  parameter int UNIT_BITS = 0                    // drift units of each sample, 0 for none
) (
  input  logic                                  clk,
  input  logic                                  enable,
  input  logic [LANE_PIXELS*SAMPLE_BITS-1:0]    pixels,
  input  logic [STEP_BITS-1:0]                  step_index,    // 0 to 4
  input  logic [3:0]                            low_mask,      // step minus one
  input  logic                                  clamp,
  input  logic                                  preload,       // next beat starts a tile
  input  logic [SAMPLE_BITS-1:0]                preload_sample,
  output logic [LANE_PIXELS*FIELD_BITS-1:0]     fields,
  output logic [LANE_PIXELS*(UNIT_BITS > 0 ? UNIT_BITS : 1)-1:0] units
);

  localparam int COLUMNS = LANE_PIXELS;
  localparam int PASSES = ROW_SAMPLES / LANE_PIXELS;
  localparam int WIDE = SAMPLE_BITS + 2;
  localparam int SAMPLE_MAX = (1 << SAMPLE_BITS) - 1;
  localparam int DRIFT_UNIT = 8;                 // codes

  // Clamped fields lie in -4 to 3 at step 16. A rounded field reaches 4 from a
  // difference of 56 and -5 from a difference of -72.
  localparam int CLAMP_STEP = 16;
  localparam int CLAMP_FIELD_MAX = (1 << (CLAMP_WIDTH - 1)) - 1;
  localparam int CLAMP_FIELD_MIN = -(1 << (CLAMP_WIDTH - 1));
  localparam int CLAMP_HIGH = (CLAMP_FIELD_MAX + 1) * CLAMP_STEP - CLAMP_STEP / 2;
  localparam int CLAMP_LOW = (CLAMP_FIELD_MIN - 1) * CLAMP_STEP + CLAMP_STEP / 2;

  // Drift units of an error e are ceil(e / 8) saturated at 15, the eighths of e + 7.
  function automatic logic [DRIFT_BITS-1:0] drift_units(input logic [WIDE-4:0] eighths);
    if (eighths[WIDE-4:DRIFT_BITS] != '0) begin
      return DRIFT_BITS'(DRIFT_MAX);
    end
    return eighths[DRIFT_BITS-1:0];
  endfunction

  // STEP CONSTANTS
  logic [4:0] step_size;
  logic [3:0] half;
  logic       rounding;

  assign step_size = {1'b0, low_mask} + 5'd1;
  assign half = step_size[4:1];
  assign rounding = low_mask[0];

  // LOOP STATE
  // A row 0 is predicted from its first sample, which is loaded into the loop
  // state one cycle ahead, so the loop never selects its prediction. With two
  // beats a row, the halves rotate so that each beat finds its own half first.
  logic [COLUMNS-1:0][SAMPLE_BITS-1:0] stored_q [PASSES];
  logic [COLUMNS-1:0][SAMPLE_BITS-1:0] reconstructed;

  always_ff @(posedge clk) begin
    if (preload) begin
      for (int group = 0; group < PASSES; group++) begin
        stored_q[group] <= {COLUMNS{preload_sample}};
      end
    end else if (enable) begin
      for (int group = 0; group < PASSES - 1; group++) begin
        stored_q[group] <= stored_q[group + 1];
      end
      stored_q[PASSES-1] <= reconstructed;
    end
  end

  // COLUMNS
  for (genvar column = 0; column < COLUMNS; column++) begin : lane_column
    logic [SAMPLE_BITS-1:0] pixel;
    logic [SAMPLE_BITS-1:0] prediction;
    logic signed [WIDE-1:0] prediction_wide;
    logic [3:0]             prediction_low;
    logic [SAMPLE_BITS:0]   sum;
    logic [3:0]             sum_low;
    logic signed [WIDE-1:0] level_high;
    logic signed [WIDE-1:0] level_low;
    logic signed [WIDE-1:0] limit_high;
    logic signed [WIDE-1:0] limit_low;
    logic signed [WIDE-1:0] margin_high;
    logic signed [WIDE-1:0] margin_low;
    logic                   negative;
    logic                   round_down;
    logic                   above_high;
    logic                   below_low;
    logic signed [WIDE-1:0] level;
    logic signed [WIDE-1:0] unclamped;

    assign pixel = pixels[column*SAMPLE_BITS +: SAMPLE_BITS];

    // Off the loop
    assign sum = {1'b0, pixel} + (SAMPLE_BITS+1)'(half);
    assign sum_low = sum[3:0] & low_mask;
    assign level_high = WIDE'({1'b0, sum[SAMPLE_BITS:4], sum[3:0] & ~low_mask});
    assign level_low = level_high - WIDE'(step_size);
    assign limit_high = WIDE'({2'b00, pixel}) - WIDE'(CLAMP_HIGH);
    assign limit_low = WIDE'({2'b00, pixel}) - WIDE'(CLAMP_LOW);

    // The rounded reconstruction is congruent to the prediction modulo the
    // step and lies within half a step of the sample, so it is one of two
    // levels fixed by the sample alone, and the loop needs only comparisons.
    assign prediction = stored_q[0][column];
    assign prediction_wide = WIDE'({2'b00, prediction});
    assign prediction_low = prediction[3:0] & low_mask;
    assign negative = pixel < prediction;
    assign round_down = rounding && (negative ? sum_low <= prediction_low : sum_low < prediction_low);
    assign margin_high = limit_high - prediction_wide;
    assign margin_low = prediction_wide - limit_low;
    assign above_high = clamp && !margin_high[WIDE-1];
    assign below_low = clamp && !margin_low[WIDE-1];
    assign level = round_down ? level_low : level_high;
    assign unclamped = {level[WIDE-1:4], level[3:0] | prediction_low};

    // A clamped field moves toward a sample at least 8 codes away, so its
    // level never needs the range clamp.
    always_comb begin
      if (above_high) begin
        reconstructed[column] = prediction + SAMPLE_BITS'(CLAMP_FIELD_MAX * CLAMP_STEP);
      end else if (below_low) begin
        reconstructed[column] = prediction + SAMPLE_BITS'(CLAMP_FIELD_MIN * CLAMP_STEP);
      end else if (unclamped[WIDE-1]) begin
        reconstructed[column] = '0;
      end else if (unclamped[SAMPLE_BITS]) begin
        reconstructed[column] = SAMPLE_BITS'(SAMPLE_MAX);
      end else begin
        reconstructed[column] = unclamped[SAMPLE_BITS-1:0];
      end
    end

    // FIELD
    if (!PIPELINED) begin : direct_field
      logic signed [WIDE-1:0]       field_high;
      logic signed [FIELD_BITS-1:0] field;

      // Both levels at once, so the subtraction runs beside the comparisons
      assign field_high = (level_high >>> step_index) - WIDE'(prediction >> step_index);

      always_comb begin
        field = FIELD_BITS'(round_down ? field_high - WIDE'(1) : field_high);
        if (above_high) begin
          field = FIELD_BITS'(CLAMP_FIELD_MAX);
        end else if (below_low) begin
          field = FIELD_BITS'(CLAMP_FIELD_MIN);
        end
      end

      always_ff @(posedge clk) begin
        if (enable) begin
          fields[column*FIELD_BITS +: FIELD_BITS] <= field;
        end
      end
    end else begin : pipelined_field
      logic signed [WIDE-1:0]       level_q;
      logic [SAMPLE_BITS-1:0]       base_q;
      logic                         above_high_q;
      logic                         below_low_q;
      logic [STEP_BITS-1:0]         step_q;
      logic signed [WIDE-1:0]       scaled;
      logic signed [FIELD_BITS-1:0] field;

      always_ff @(posedge clk) begin
        if (enable) begin
          level_q <= level;
          base_q <= {prediction[SAMPLE_BITS-1:4], prediction[3:0] & ~low_mask};
          above_high_q <= above_high;
          below_low_q <= below_low;
          step_q <= step_index;
        end
      end

      always_comb begin
        scaled = level_q - WIDE'({2'b00, base_q});
        field = FIELD_BITS'(scaled >>> step_q);
        if (above_high_q) begin
          field = FIELD_BITS'(CLAMP_FIELD_MAX);
        end else if (below_low_q) begin
          field = FIELD_BITS'(CLAMP_FIELD_MIN);
        end
      end

      always_ff @(posedge clk) begin
        fields[column*FIELD_BITS +: FIELD_BITS] <= field;
      end
    end

    // ERROR
    // A sample of an unclamped step is exact when it is congruent to its
    // prediction, or when the range clamp lands on it, and otherwise errs by
    // at most half a step. A clamped field errs by its distance to the sample.
    if (UNIT_BITS > 0) begin : error_units
      logic                   exact;
      logic [WIDE-4:0]        eighths_high;
      logic [WIDE-4:0]        eighths_low;
      logic [UNIT_BITS-1:0]   sample_units;

      assign exact = (pixel[3:0] & low_mask) == prediction_low
                     || (pixel == '0 && level[WIDE-1])
                     || (pixel == SAMPLE_BITS'(SAMPLE_MAX) && level[SAMPLE_BITS] && !level[WIDE-1]);
      assign eighths_high = (WIDE-3)'((WIDE'({2'b00, pixel}) - prediction_wide
                                       - WIDE'(CLAMP_FIELD_MAX * CLAMP_STEP - (DRIFT_UNIT - 1))) >> 3);
      assign eighths_low = (WIDE-3)'((prediction_wide - WIDE'({2'b00, pixel})
                                      + WIDE'(CLAMP_FIELD_MIN * CLAMP_STEP + (DRIFT_UNIT - 1))) >> 3);

      always_comb begin
        if (above_high) begin
          sample_units = UNIT_BITS'(drift_units(eighths_high));
        end else if (below_low) begin
          sample_units = UNIT_BITS'(drift_units(eighths_low));
        end else begin
          sample_units = UNIT_BITS'(!exact);
        end
      end

      always_ff @(posedge clk) begin
        if (enable) begin
          units[column*UNIT_BITS +: UNIT_BITS] <= sample_units;
        end
      end
    end else begin : no_units
      assign units[column] = 1'b0;
    end
  end

endmodule
