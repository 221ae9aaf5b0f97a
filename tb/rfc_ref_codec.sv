// Reference codec of the compressed tile format.
package rfc_ref_codec;

  import rfc_pkg::*;

  localparam int TILE_SAMPLES = TILE_ROWS * ROW_SAMPLES;
  localparam int TILE_RAW_BITS = TILE_SAMPLES * SAMPLE_BITS;

  typedef bit [TILE_RAW_BITS-1:0] tile_t;       // row r, sample i at bits 160*r+10*i
  typedef bit [TILE_MAX_BITS-1:0] stream_t;     // sector k at bits 256*k

  typedef struct packed {
    stream_t           bits;
    bit [1:0]          sectors;
    tile_t             rec;
    bit [10:0]         error;                   // largest |x - rec|
    bit [3:0]          units;                   // drift units, ceil(error / 8) saturated at 15
  } coded_t;

  typedef coded_t candidates_t [CANDIDATES];

  // SAMPLE ACCESS
  function automatic int sample(tile_t tile, int row, int index);
    return int'(tile[ROW_BITS*row + SAMPLE_BITS*index +: SAMPLE_BITS]);
  endfunction

  function automatic tile_t set_sample(tile_t tile, int row, int index, int value);
    tile_t result;
    result = tile;
    result[ROW_BITS*row + SAMPLE_BITS*index +: SAMPLE_BITS] = SAMPLE_BITS'(value);
    return result;
  endfunction

  function automatic bit [ROW_BITS-1:0] row_of(tile_t tile, int row);
    return tile[ROW_BITS*row +: ROW_BITS];
  endfunction

  // QUANTIZER
  function automatic int quantize(int difference, int shift);
    int magnitude;
    if (shift == 0) begin
      return difference;
    end
    magnitude = (difference < 0) ? -difference : difference;
    magnitude = (magnitude + (1 << (shift - 1))) >> shift;
    return (difference < 0) ? -magnitude : magnitude;
  endfunction

  function automatic int clamp_sample(int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 1023) begin
      return 1023;
    end
    return value;
  endfunction

  // Least signed width that holds the value. Zero needs none.
  function automatic int width_of(int value);
    for (int width = 1; width <= 11; width++) begin
      if (value >= -(1 << (width - 1)) && value <= (1 << (width - 1)) - 1) begin
        return (value == 0) ? 0 : width;
      end
    end
    return 11;
  endfunction

  function automatic int shift_of(int candidate);
    return (candidate >= CAND_CLAMPED) ? 4 : candidate;
  endfunction

  // ENCODER
  function automatic coded_t encode(tile_t tile, int candidate, bit [1:0] mode);
    /* verilator no_inline_task */
    coded_t coded;
    int shift;
    int position;
    int width;
    int largest;
    int prediction;
    int residual [ROW_SAMPLES];

    coded = '0;
    shift = shift_of(candidate);
    position = 0;
    largest = 0;

    // header
    coded.bits[position +: HEADER_BITS] = {mode, 3'(candidate)};
    position += HEADER_BITS;

    for (int row = 0; row < TILE_ROWS; row++) begin

      // residuals and reconstruction
      width = 0;
      for (int index = 0; index < ROW_SAMPLES; index++) begin
        if (row == 0 && index == 0) begin
          residual[index] = 0;
          coded.rec = set_sample(coded.rec, 0, 0, sample(tile, 0, 0));
          continue;
        end
        prediction = (row == 0) ? sample(tile, 0, 0) : sample(coded.rec, row - 1, index);
        residual[index] = quantize(sample(tile, row, index) - prediction, shift);
        if (candidate == CAND_CLAMPED) begin
          if (residual[index] < -4) begin
            residual[index] = -4;
          end
          if (residual[index] > 3) begin
            residual[index] = 3;
          end
        end
        coded.rec = set_sample(coded.rec, row, index,
                               clamp_sample(prediction + residual[index] * (1 << shift)));
        if (width_of(residual[index]) > width) begin
          width = width_of(residual[index]);
        end
      end

      // fields
      coded.bits[position +: WIDTH_FIELD_BITS] = 4'(width);
      position += WIDTH_FIELD_BITS;
      if (row == 0) begin
        coded.bits[position +: SAMPLE_BITS] = 10'(sample(tile, 0, 0));
        position += SAMPLE_BITS;
      end
      for (int index = (row == 0) ? 1 : 0; index < ROW_SAMPLES; index++) begin
        for (int bit_index = 0; bit_index < width; bit_index++) begin
          coded.bits[position + bit_index] = residual[index][bit_index];
        end
        position += width;
      end
    end

    // size and error
    coded.sectors = 2'((position + SECTOR_BITS - 1) / SECTOR_BITS);
    for (int row = 0; row < TILE_ROWS; row++) begin
      for (int index = 0; index < ROW_SAMPLES; index++) begin
        int difference;
        difference = sample(tile, row, index) - sample(coded.rec, row, index);
        if (difference < 0) begin
          difference = -difference;
        end
        if (difference > largest) begin
          largest = difference;
        end
      end
    end
    coded.error = 11'(largest);
    coded.units = 4'(((largest + 7) / 8 > 15) ? 15 : (largest + 7) / 8);
    return coded;
  endfunction

  // Every candidate of a tile, headed as mode 0. The header is set once the mode is known.
  function automatic candidates_t encode_all(tile_t tile);
    /* verilator no_inline_task */
    candidates_t all;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      all[candidate] = encode(tile, candidate, 2'd0);
    end
    return all;
  endfunction

  function automatic stream_t with_header(stream_t bits, bit [1:0] mode, int candidate);
    /* verilator no_inline_task */
    stream_t result;
    result = bits;
    result[HEADER_BITS-1:0] = {mode, 3'(candidate)};
    return result;
  endfunction

  // DECODER
  // Any content decodes. Widths above 11 read as 11, step indices 5 to 7 as step 16, and bits
  // beyond the sectors read as zero.
  function automatic tile_t decode(stream_t stream, int sectors);
    /* verilator no_inline_task */
    tile_t rec;
    stream_t bits;
    int shift;
    int position;
    int width;
    int prediction;
    int field;

    bits = '0;
    for (int sector = 0; sector < sectors && sector < TILE_MAX_SECTORS; sector++) begin
      bits[SECTOR_BITS*sector +: SECTOR_BITS] = stream[SECTOR_BITS*sector +: SECTOR_BITS];
    end
    rec = '0;
    shift = (bits[2:0] >= 3'd5) ? 4 : int'(bits[2:0]);
    position = HEADER_BITS;

    for (int row = 0; row < TILE_ROWS; row++) begin
      width = int'(bits[position +: WIDTH_FIELD_BITS]);
      if (width > 11) begin
        width = 11;
      end
      position += WIDTH_FIELD_BITS;
      if (row == 0) begin
        rec = set_sample(rec, 0, 0, int'(bits[position +: SAMPLE_BITS]));
        position += SAMPLE_BITS;
      end
      for (int index = (row == 0) ? 1 : 0; index < ROW_SAMPLES; index++) begin
        field = 0;
        for (int bit_index = 0; bit_index < width; bit_index++) begin
          field[bit_index] = bits[position + bit_index];
        end
        if (width > 0 && bits[position + width - 1]) begin
          field = field - (1 << width);
        end
        position += width;
        prediction = (row == 0) ? sample(rec, 0, 0) : sample(rec, row - 1, index);
        rec = set_sample(rec, row, index, clamp_sample(prediction + field * (1 << shift)));
      end
    end
    return rec;
  endfunction

  // PRINTING
  function automatic string row_text(bit [ROW_BITS-1:0] row);
    /* verilator no_inline_task */
    string text;
    text = "";
    for (int index = 0; index < ROW_SAMPLES; index++) begin
      text = {text, $sformatf(" %0d", row[SAMPLE_BITS*index +: SAMPLE_BITS])};
    end
    return text;
  endfunction

endpackage
