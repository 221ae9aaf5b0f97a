// Size and error measurement of every candidate step, one beat per cycle.
module rfc_lane_wr_measure
  import rfc_pkg::*;
#(
  parameter int STAGE_INDEX_BITS = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // BEATS
  input  logic                                beat_valid,
  input  logic [1:0]                          beat_row,
  input  logic                                beat_pass,
  input  logic                                beat_end,
  input  logic [STAGE_INDEX_BITS-1:0]         beat_entry,
  input  logic [LANE_PIXELS*SAMPLE_BITS-1:0]  beat_pixels,

  // RESULTS
  output logic                                done,
  output logic [STAGE_INDEX_BITS-1:0]         done_entry,
  output logic [2*CANDIDATES-1:0]             sectors,
  output logic [DRIFT_BITS*CANDIDATES-1:0]    errors
);

  localparam int COLUMNS = LANE_PIXELS;
  localparam int PASSES = ROW_SAMPLES / LANE_PIXELS;
  localparam int SUM_BITS = 6;

  // INPUT STAGE
  logic                               valid_0_q;
  logic [1:0]                         row_0_q;
  logic                               pass_0_q;
  logic                               end_0_q;
  logic [STAGE_INDEX_BITS-1:0]        entry_0_q;
  logic [LANE_PIXELS*SAMPLE_BITS-1:0] pixels_0_q;
  logic                               preload;

  assign preload = beat_valid && beat_row == 2'd0 && !beat_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0_q <= 1'b0;
    end else begin
      valid_0_q <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      row_0_q <= beat_row;
      pass_0_q <= beat_pass;
      end_0_q <= beat_end;
      entry_0_q <= beat_entry;
      pixels_0_q <= beat_pixels;
    end
  end

  // TAGS
  logic                        valid_1_q;
  logic                        valid_2_q;
  logic [1:0]                  row_1_q;
  logic [1:0]                  row_2_q;
  logic                        pass_1_q;
  logic                        pass_2_q;
  logic                        end_1_q;
  logic                        end_2_q;
  logic [STAGE_INDEX_BITS-1:0] entry_1_q;
  logic [STAGE_INDEX_BITS-1:0] entry_2_q;
  logic                        tile_first;
  logic                        row_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
    end else begin
      valid_1_q <= valid_0_q;
      valid_2_q <= valid_1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_0_q) begin
      row_1_q <= row_0_q;
      pass_1_q <= pass_0_q;
      end_1_q <= end_0_q;
      entry_1_q <= entry_0_q;
    end
    if (valid_1_q) begin
      row_2_q <= row_1_q;
      pass_2_q <= pass_1_q;
      end_2_q <= end_1_q;
      entry_2_q <= entry_1_q;
    end
  end

  assign tile_first = (row_2_q == 2'd0) && !(PASSES > 1 && pass_2_q);
  assign row_done = (PASSES == 1) || pass_2_q;
  assign done = valid_2_q && end_2_q;
  assign done_entry = entry_2_q;

  // CANDIDATES
  // Fields of step index k need 12 - k bits, except 11 at index 0 and 3 when
  // clamped. A row costs 16 fields of its width and row 0 one field less, so
  // 1, 2 or 3 sectors hold the tile exactly when the widths sum to at most 14,
  // 30 or 44.
  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : quantizer
    localparam int STEP = (candidate == CAND_CLAMPED) ? CAND_CLAMPED - 1 : candidate;
    localparam int FIELD_BITS = (candidate == CAND_CLAMPED) ? CLAMP_WIDTH
                              : (candidate == 0) ? SAMPLE_BITS + 1 : SAMPLE_BITS + 2 - candidate;
    localparam int MAGNITUDE_BITS = FIELD_BITS - 1;
    localparam int UNIT_BITS = (candidate == CAND_CLAMPED) ? DRIFT_BITS : (candidate == 0) ? 0 : 1;
    localparam int LEVELS = (UNIT_BITS > 0) ? (1 << UNIT_BITS) - 1 : 1;

    logic [COLUMNS*FIELD_BITS-1:0]                      fields;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [COLUMNS*(UNIT_BITS > 0 ? UNIT_BITS : 1)-1:0] units;             // none at step 1
    /* verilator lint_on UNUSEDSIGNAL */

    rfc_lane_wr_quantizer #(
      .FIELD_BITS (FIELD_BITS),
      .PIPELINED  (1'b0),
      .UNIT_BITS  (UNIT_BITS)
    ) u_quantizer (
      .clk            (clk),
      .enable         (valid_0_q),
      .pixels         (pixels_0_q),
      .step_index     (STEP_BITS'(STEP)),
      .low_mask       (4'((1 << STEP) - 1)),
      .clamp          (candidate == CAND_CLAMPED),
      .preload        (preload),
      .preload_sample (beat_pixels[SAMPLE_BITS-1:0]),
      .fields         (fields),
      .units          (units)
    );

    // Beat width
    // The width of a beat is taken here, so the tile stage only adds. The width
    // of two beats together is the larger of theirs.
    logic [MAGNITUDE_BITS-1:0]   magnitude;
    logic                        nonzero;
    logic [WIDTH_FIELD_BITS-1:0] beat_width;
    logic [WIDTH_FIELD_BITS-1:0] beat_width_q;

    always_comb begin
      magnitude = '0;
      nonzero = 1'b0;
      for (int column = 0; column < COLUMNS; column++) begin
        logic [FIELD_BITS-1:0] field;
        field = fields[column*FIELD_BITS +: FIELD_BITS];
        magnitude = magnitude | (field[MAGNITUDE_BITS-1:0] ^ {MAGNITUDE_BITS{field[FIELD_BITS-1]}});
        nonzero = nonzero | (field != '0);
      end

      beat_width = nonzero ? WIDTH_FIELD_BITS'(1) : WIDTH_FIELD_BITS'(0);
      for (int bit_index = 0; bit_index < MAGNITUDE_BITS; bit_index++) begin
        if (magnitude[bit_index]) begin
          beat_width = WIDTH_FIELD_BITS'(bit_index + 2);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (valid_1_q) begin
        beat_width_q <= beat_width;
      end
    end

    // Row width and tile size
    logic [WIDTH_FIELD_BITS-1:0] row_width;
    logic [SUM_BITS-1:0]         width_sum;
    logic [WIDTH_FIELD_BITS-1:0] partial_width_q;
    logic [SUM_BITS-1:0]         width_sum_q;

    always_comb begin
      row_width = beat_width_q;
      if (PASSES > 1 && pass_2_q && partial_width_q > beat_width_q) begin
        row_width = partial_width_q;
      end

      width_sum = (row_2_q == 2'd0) ? '0 : width_sum_q;
      if (row_done) begin
        width_sum = width_sum + SUM_BITS'(row_width);
      end
    end

    always_ff @(posedge clk) begin
      if (valid_2_q) begin
        partial_width_q <= row_width;
        width_sum_q <= width_sum;
      end
    end

    always_comb begin
      if (width_sum <= SUM_BITS'(14)) begin
        sectors[2*candidate +: 2] = 2'd1;
      end else if (width_sum <= SUM_BITS'(30)) begin
        sectors[2*candidate +: 2] = 2'd2;
      end else begin
        sectors[2*candidate +: 2] = 2'd3;
      end
    end

    // Largest error, as a thermometer of drift units
    if (UNIT_BITS > 0) begin : error
      logic [LEVELS-1:0] thermometer;
      logic [LEVELS-1:0] thermometer_q;
      logic [LEVELS-1:0] tile_thermometer;
      logic [LEVELS-1:0] tile_thermometer_q;

      always_comb begin
        thermometer = '0;
        for (int column = 0; column < COLUMNS; column++) begin
          for (int level = 0; level < LEVELS; level++) begin
            thermometer[level] = thermometer[level] | (units[column*UNIT_BITS +: UNIT_BITS] > UNIT_BITS'(level));
          end
        end
      end

      always_ff @(posedge clk) begin
        if (valid_1_q) begin
          thermometer_q <= thermometer;
        end
      end

      assign tile_thermometer = tile_first ? thermometer_q : thermometer_q | tile_thermometer_q;

      always_ff @(posedge clk) begin
        if (valid_2_q) begin
          tile_thermometer_q <= tile_thermometer;
        end
      end

      always_comb begin
        errors[DRIFT_BITS*candidate +: DRIFT_BITS] = '0;
        for (int level = 0; level < LEVELS; level++) begin
          if (tile_thermometer[level]) begin
            errors[DRIFT_BITS*candidate +: DRIFT_BITS] = DRIFT_BITS'(level + 1);
          end
        end
      end
    end else begin : exact
      assign errors[DRIFT_BITS*candidate +: DRIFT_BITS] = '0;
    end
  end

endmodule
