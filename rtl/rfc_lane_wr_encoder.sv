// Re-encoder of staged tiles at the decided step, one row string per row.
module rfc_lane_wr_encoder
  import rfc_pkg::*;
#(
  parameter int STAGE_TILES = 8,
  parameter int STAGE_INDEX_BITS = 3,
  parameter int STRING_BITS = HEADER_BITS + WIDTH_FIELD_BITS + SAMPLE_BITS + (ROW_SAMPLES - 1) * (SAMPLE_BITS + 1),
  parameter int LENGTH_BITS = 8,
  parameter int SPACE_BITS = 7
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // DECISION
  input  logic                         decision_valid,
  input  logic [1:0]                   decision_mode,
  input  logic [STEP_BITS-1:0]         decision_step,
  input  logic [1:0]                   decision_sectors,
  output logic                         decision_pop,

  // STAGING
  output logic [STAGE_TILES*TILE_ROWS-1:0] read_select,   // one-hot, entry-major
  input  logic [ROW_BITS-1:0]          read_pixels,
  output logic [STAGE_INDEX_BITS-1:0]  info_entry,
  input  logic [TILE_BITS-1:0]         info_tile,
  output logic                         entry_release,

  // WRITE BUFFER
  input  logic [SPACE_BITS-1:0]        free_sectors,
  input  logic                         queue_space,
  output logic                         reserve,
  output logic [1:0]                   reserve_sectors,
  output logic [TILE_BITS-1:0]         reserve_tile,

  // PACKER
  output logic                         string_valid,
  output logic                         string_first,
  output logic                         string_last,
  output logic [1:0]                   string_sectors,
  output logic [LENGTH_BITS-1:0]       string_length,
  output logic [STRING_BITS-1:0]       string_bits
);

  localparam int COLUMNS = LANE_PIXELS;
  localparam int PASSES = ROW_SAMPLES / LANE_PIXELS;
  localparam int BEATS = TILE_ROWS * PASSES;
  localparam int BEAT_COUNT_BITS = (PASSES == 1) ? 2 : 3;
  localparam int BEAT_BITS = COLUMNS * SAMPLE_BITS;
  localparam int MAX_WIDTH = SAMPLE_BITS + 1;
  localparam int PACKED_BITS = ROW_SAMPLES * MAX_WIDTH;
  localparam int FIRST_PREFIX = HEADER_BITS + WIDTH_FIELD_BITS + SAMPLE_BITS;

  // CONTROL
  logic                        active_q;
  logic [BEAT_COUNT_BITS-1:0]  beat_q;
  logic [STAGE_INDEX_BITS-1:0] entry_q;
  logic [STAGE_INDEX_BITS-1:0] next_entry;
  logic [STEP_BITS-1:0]        step_q;
  logic [1:0]                  mode_q;
  logic [1:0]                  sectors_q;
  logic                        last_beat;
  logic                        start;
  logic [1:0]                  beat_row;
  logic                        beat_pass;

  assign next_entry = (entry_q == STAGE_INDEX_BITS'(STAGE_TILES - 1)) ? '0 : entry_q + 1'b1;
  assign last_beat = active_q && beat_q == BEAT_COUNT_BITS'(BEATS - 1);
  assign start = (!active_q || last_beat) && decision_valid && queue_space
                 && free_sectors >= SPACE_BITS'(decision_sectors);

  if (PASSES == 1) begin : single_pass_beat
    assign beat_row = beat_q[1:0];
    assign beat_pass = 1'b0;
  end else begin : double_pass_beat
    assign beat_row = beat_q[2:1];
    assign beat_pass = beat_q[0];
  end

  // The staging row read next is decoded one cycle ahead, since each select line drives a whole row.
  logic [BEAT_COUNT_BITS-1:0]          beat_next;
  logic [STAGE_INDEX_BITS-1:0]         entry_next;
  logic [1:0]                          row_next;
  logic [STAGE_TILES*TILE_ROWS-1:0]    read_select_q;

  always_comb begin
    beat_next = beat_q;
    if (start) begin
      beat_next = '0;
    end else if (active_q && !last_beat) begin
      beat_next = beat_q + 1'b1;
    end
    entry_next = last_beat ? next_entry : entry_q;
  end

  if (PASSES == 1) begin : single_pass_next
    assign row_next = beat_next[1:0];
  end else begin : double_pass_next
    assign row_next = beat_next[2:1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      beat_q <= '0;
      entry_q <= '0;
      read_select_q <= (STAGE_TILES*TILE_ROWS)'(1);
    end else begin
      if (start) begin
        active_q <= 1'b1;
      end else if (last_beat) begin
        active_q <= 1'b0;
      end
      beat_q <= beat_next;
      entry_q <= entry_next;
      for (int entry = 0; entry < STAGE_TILES; entry++) begin
        for (int row = 0; row < TILE_ROWS; row++) begin
          read_select_q[entry*TILE_ROWS + row] <= entry_next == STAGE_INDEX_BITS'(entry) && row_next == 2'(row);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step_q <= decision_step;
      mode_q <= decision_mode;
      sectors_q <= decision_sectors;
    end
  end

  assign decision_pop = start;
  assign read_select = read_select_q;
  assign info_entry = active_q ? next_entry : entry_q;
  assign entry_release = last_beat;
  assign reserve = start;
  assign reserve_sectors = decision_sectors;
  assign reserve_tile = info_tile;

  // READ STAGE
  logic [BEAT_BITS-1:0] beat_pixels;

  if (PASSES == 1) begin : single_pass_read
    assign beat_pixels = read_pixels;
  end else begin : double_pass_read
    assign beat_pixels = beat_pass ? read_pixels[BEAT_BITS +: BEAT_BITS] : read_pixels[BEAT_BITS-1:0];
  end

  logic                 valid_0_q;
  logic [1:0]           row_0_q;
  logic                 pass_0_q;
  logic                 last_0_q;
  logic [STEP_BITS-1:0] step_limited;
  logic [STEP_BITS-1:0] step_0_q;
  logic [STEP_BITS-1:0] index_0_q;
  logic [3:0]           mask_0_q;
  logic                 clamp_0_q;
  logic [1:0]           mode_0_q;
  logic [1:0]           sectors_0_q;
  logic [BEAT_BITS-1:0] pixels_0_q;

  assign step_limited = (step_q > STEP_BITS'(CAND_CLAMPED - 1)) ? STEP_BITS'(CAND_CLAMPED - 1) : step_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0_q <= 1'b0;
    end else begin
      valid_0_q <= active_q;
    end
  end

  always_ff @(posedge clk) begin
    if (active_q) begin
      row_0_q <= beat_row;
      pass_0_q <= beat_pass;
      last_0_q <= last_beat;
      step_0_q <= step_q;
      index_0_q <= step_limited;
      mask_0_q <= 4'((5'd1 << step_limited) - 5'd1);
      clamp_0_q <= step_q > STEP_BITS'(CAND_CLAMPED - 1);
      mode_0_q <= mode_q;
      sectors_0_q <= sectors_q;
    end
  end

  // The pixels are loaded on every cycle, since the quantizer takes them only behind valid_0_q.
  always_ff @(posedge clk) begin
    pixels_0_q <= beat_pixels;
  end

  // QUANTIZER STAGES
  // The first sample of a tile is held until its row string is built, which is
  // always before the next tile's first beat is read.
  logic                         preload;
  logic [SAMPLE_BITS-1:0]       first_sample_q;
  logic [COLUMNS*MAX_WIDTH-1:0] fields;

  assign preload = active_q && beat_row == 2'd0 && !beat_pass;

  always_ff @(posedge clk) begin
    if (preload) begin
      first_sample_q <= read_pixels[SAMPLE_BITS-1:0];
    end
  end

  rfc_lane_wr_quantizer #(
    .FIELD_BITS  (MAX_WIDTH),
    .PIPELINED   (1'b1),
    .UNIT_BITS   (0)
  ) u_quantizer (
    .clk            (clk),
    .enable         (valid_0_q),
    .pixels         (pixels_0_q),
    .step_index     (index_0_q),
    .low_mask       (mask_0_q),
    .clamp          (clamp_0_q),
    .preload        (preload),
    .preload_sample (read_pixels[SAMPLE_BITS-1:0]),
    .fields         (fields),
    /* verilator lint_off PINCONNECTEMPTY */
    .units          ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  logic                 valid_1_q;
  logic                 valid_2_q;
  logic [1:0]           row_1_q;
  logic [1:0]           row_2_q;
  logic                 pass_1_q;
  logic                 pass_2_q;
  logic                 last_1_q;
  logic                 last_2_q;
  logic [4:0]           header_1_q;
  logic [4:0]           header_2_q;
  logic [1:0]           sectors_1_q;
  logic [1:0]           sectors_2_q;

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
      last_1_q <= last_0_q;
      header_1_q <= {mode_0_q, step_0_q};
      sectors_1_q <= sectors_0_q;
    end
    if (valid_1_q) begin
      row_2_q <= row_1_q;
      pass_2_q <= pass_1_q;
      last_2_q <= last_1_q;
      header_2_q <= header_1_q;
      sectors_2_q <= sectors_1_q;
    end
  end

  // WIDTH STAGE
  // The field of the first sample of row 0 is zero, so it needs no exception here.
  logic [SAMPLE_BITS-1:0]              beat_magnitude;
  logic                                beat_nonzero;
  logic [SAMPLE_BITS-1:0]              row_magnitude;
  logic                                row_nonzero;
  logic                                row_done;
  logic [WIDTH_FIELD_BITS-1:0]         row_width;
  logic [SAMPLE_BITS-1:0]              partial_magnitude_q;
  logic                                partial_nonzero_q;
  logic [ROW_SAMPLES-1:0][MAX_WIDTH-1:0] row_fields_q;
  logic                                valid_3_q;
  logic                                prefix_3_q;
  logic                                last_3_q;
  logic [4:0]                          header_3_q;
  logic [1:0]                          sectors_3_q;
  logic [WIDTH_FIELD_BITS-1:0]         width_3_q;

  always_comb begin
    beat_magnitude = '0;
    beat_nonzero = 1'b0;
    for (int column = 0; column < COLUMNS; column++) begin
      logic [MAX_WIDTH-1:0] field;
      field = fields[column*MAX_WIDTH +: MAX_WIDTH];
      beat_magnitude = beat_magnitude | (field[MAX_WIDTH-2:0] ^ {(MAX_WIDTH-1){field[MAX_WIDTH-1]}});
      beat_nonzero = beat_nonzero | (field != '0);
    end

    row_magnitude = beat_magnitude;
    row_nonzero = beat_nonzero;
    if (PASSES > 1 && pass_2_q) begin
      row_magnitude = row_magnitude | partial_magnitude_q;
      row_nonzero = row_nonzero | partial_nonzero_q;
    end

    row_width = row_nonzero ? WIDTH_FIELD_BITS'(1) : WIDTH_FIELD_BITS'(0);
    for (int bit_index = 0; bit_index < SAMPLE_BITS; bit_index++) begin
      if (row_magnitude[bit_index]) begin
        row_width = WIDTH_FIELD_BITS'(bit_index + 2);
      end
    end
  end

  assign row_done = (PASSES == 1) || pass_2_q;

  always_ff @(posedge clk) begin
    if (valid_2_q) begin
      partial_magnitude_q <= row_magnitude;
      partial_nonzero_q <= row_nonzero;
      for (int column = 0; column < COLUMNS; column++) begin
        if (PASSES == 1 || !pass_2_q) begin
          row_fields_q[column] <= fields[column*MAX_WIDTH +: MAX_WIDTH];
        end else begin
          row_fields_q[ROW_SAMPLES - COLUMNS + column] <= fields[column*MAX_WIDTH +: MAX_WIDTH];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3_q <= 1'b0;
    end else begin
      valid_3_q <= valid_2_q && row_done;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2_q && row_done) begin
      prefix_3_q <= row_2_q == 2'd0;
      last_3_q <= last_2_q;
      header_3_q <= header_2_q;
      sectors_3_q <= sectors_2_q;
      width_3_q <= row_width;
    end
  end

  // STRING STAGE
  // Row 0 leaves out the field of its first sample, which is sent whole.
  logic [ROW_SAMPLES-1:0][MAX_WIDTH-1:0] source;
  logic [PACKED_BITS-1:0]                packed_fields;
  logic [STRING_BITS-1:0]                row_string;
  logic [LENGTH_BITS-1:0]                field_bits;
  logic [LENGTH_BITS-1:0]                row_length;

  always_comb begin
    for (int column = 0; column < ROW_SAMPLES; column++) begin
      source[column] = row_fields_q[column];
      if (prefix_3_q) begin
        source[column] = (column < ROW_SAMPLES - 1) ? row_fields_q[(column + 1) % ROW_SAMPLES] : '0;
      end
    end

    for (int position = 0; position < PACKED_BITS; position++) begin
      packed_fields[position] = 1'b0;
      for (int width = 1; width <= MAX_WIDTH; width++) begin
        if (position < ROW_SAMPLES * width && width_3_q == WIDTH_FIELD_BITS'(width)) begin
          packed_fields[position] = source[position / width][position % width];
        end
      end
    end

    field_bits = LENGTH_BITS'(width_3_q) * LENGTH_BITS'(ROW_SAMPLES);
    if (prefix_3_q) begin
      row_string = (STRING_BITS'(packed_fields) << FIRST_PREFIX)
                   | STRING_BITS'({first_sample_q, width_3_q, header_3_q});
      row_length = LENGTH_BITS'(FIRST_PREFIX) + field_bits - LENGTH_BITS'(width_3_q);
    end else begin
      row_string = (STRING_BITS'(packed_fields) << WIDTH_FIELD_BITS) | STRING_BITS'(width_3_q);
      row_length = LENGTH_BITS'(WIDTH_FIELD_BITS) + field_bits;
    end
  end

  logic string_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      string_valid_q <= 1'b0;
    end else begin
      string_valid_q <= valid_3_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_3_q) begin
      string_first <= prefix_3_q;
      string_last <= last_3_q;
      string_sectors <= sectors_3_q;
      string_length <= row_length;
      string_bits <= row_string;
    end
  end

  assign string_valid = string_valid_q;

endmodule
