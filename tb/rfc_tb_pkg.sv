// Transactions, random numbers and tile content of the top-level testbench.
package rfc_tb_pkg;

  import rfc_pkg::*;
  import rfc_ref_codec::*;

  // TILE CONTENT
  typedef enum int {
    CONTENT_SMOOTH,                              // lossless residuals in -4 to 3, one sector
    CONTENT_NOISE,                               // uniform samples, three sectors lossless
    CONTENT_AMPLITUDE,                           // residuals up to a given size
    CONTENT_CHECKER,                             // 0 and 1023 alternating in both directions
    CONTENT_CHECKER_MID,                         // 700 and 900 alternating
    CONTENT_STRIPES,                             // row 0 zero, rows alternating 1023 and 0
    CONTENT_FLAT,                                // one value everywhere
    CONTENT_EDGES                                // samples at 0 and 1023 and near them
  } content_t;

  // RANDOM NUMBERS
  // The bench draws from its own generator so that a run repeats in every simulator.
  class rfc_tb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'd1;
      end
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // uniform in low to high, both included
    function int range(int low, int high);
      bit [63:0] value;
      value = next();
      return low + int'(value[62:0] % 63'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function tile_t make_tile(content_t content, int amplitude = 0);
      tile_t tile;
      int base;
      int value;
      tile = '0;
      case (content)
        CONTENT_SMOOTH: begin
          base = range(64, 960);
          tile = set_sample(tile, 0, 0, base);
          for (int index = 1; index < ROW_SAMPLES; index++) begin
            tile = set_sample(tile, 0, index, base + range(-4, 3));
          end
          for (int row = 1; row < TILE_ROWS; row++) begin
            for (int index = 0; index < ROW_SAMPLES; index++) begin
              tile = set_sample(tile, row, index, sample(tile, row - 1, index) + range(-4, 3));
            end
          end
        end
        CONTENT_NOISE: begin
          for (int row = 0; row < TILE_ROWS; row++) begin
            for (int index = 0; index < ROW_SAMPLES; index++) begin
              tile = set_sample(tile, row, index, range(0, 1023));
            end
          end
        end
        CONTENT_AMPLITUDE: begin
          base = range(0, 1023);
          tile = set_sample(tile, 0, 0, base);
          for (int row = 0; row < TILE_ROWS; row++) begin
            for (int index = (row == 0) ? 1 : 0; index < ROW_SAMPLES; index++) begin
              value = ((row == 0) ? base : sample(tile, row - 1, index)) + range(-amplitude, amplitude);
              tile = set_sample(tile, row, index, clamp_sample(value));
            end
          end
        end
        CONTENT_CHECKER, CONTENT_CHECKER_MID: begin
          for (int row = 0; row < TILE_ROWS; row++) begin
            for (int index = 0; index < ROW_SAMPLES; index++) begin
              if (content == CONTENT_CHECKER) begin
                value = ((row + index) % 2 == 0) ? 0 : 1023;
              end else begin
                value = ((row + index) % 2 == 0) ? 700 : 900;
              end
              tile = set_sample(tile, row, index, value);
            end
          end
        end
        CONTENT_STRIPES: begin
          for (int row = 1; row < TILE_ROWS; row++) begin
            for (int index = 0; index < ROW_SAMPLES; index++) begin
              tile = set_sample(tile, row, index, (row % 2 == 1) ? 1023 : 0);
            end
          end
        end
        CONTENT_FLAT: begin
          base = range(0, 1023);
          for (int row = 0; row < TILE_ROWS; row++) begin
            for (int index = 0; index < ROW_SAMPLES; index++) begin
              tile = set_sample(tile, row, index, base);
            end
          end
        end
        default: begin
          for (int row = 0; row < TILE_ROWS; row++) begin
            for (int index = 0; index < ROW_SAMPLES; index++) begin
              value = chance(50) ? range(0, 3) : range(1020, 1023);
              tile = set_sample(tile, row, index, value);
            end
          end
        end
      endcase
      return tile;
    endfunction
  endclass

  // Stands for DRAM contents never written, different at every address.
  function automatic bit [SECTOR_BITS-1:0] power_up_sector(bit [63:0] seed, bit [26:0] sector);
    /* verilator no_inline_task */
    bit [SECTOR_BITS-1:0] data;
    bit [63:0] state;
    state = seed ^ {37'd0, sector} ^ 64'hD1B5_4A32_D192_ED03;
    for (int word = 0; word < SECTOR_BITS / 64; word++) begin
      state = state * 64'h5851_F42D_4C95_7F2D + 64'h1405_7B7E_F767_814F;
      data[64*word +: 64] = state ^ (state >> 29);
    end
    return data;
  endfunction

  // TRANSACTIONS
  // One AXI burst as the memory model saw it.
  class rfc_tb_burst;
    bit [AXI_ID_BITS-1:0]   id;
    bit [ADDR_BITS-1:0]     address;
    int                     beats;
    bit [SECTOR_BITS-1:0]   data [$];
    bit [SECTOR_BITS/8-1:0] strobe [$];
    bit                     error;               // an error response on some beat
    bit                     answer_error;        // every read beat to be answered in error
    longint                 ready_cycle;         // response not before this cycle
    int                     sent;                // read beats returned
  endclass

  // One tile written on a lane port.
  class rfc_tb_write;
    int                     lane;
    bit [ADDR_BITS-1:0]     address;
    bit [STREAM_BITS-1:0]   stream;
    tile_t                  tile;
    bit                     overlap;             // another write of the tile was in flight
    bit                     maybe_high;          // pressure may have been high at its decision
    bit                     maybe_low;           // pressure may have been low at its decision
    bit                     pressure_state;      // bound on the pressure state while undecided
    bit                     decided;             // its AW was seen
    bit                     lost_fill;           // may be decided on a line installed from a fill in error
    int                     fill_failures;       // failed fills of its line when its row 0 was taken
    rfc_tb_burst            burst;
    int                     expect_mode;         // mode a directed test requires, or -1
    int                     expect_candidate;

    function new();
      expect_mode = -1;
      expect_candidate = -1;
    endfunction
  endclass

  // One tile read on a lane port.
  class rfc_tb_read;
    int                     lane;
    bit [ADDR_BITS-1:0]     address;
    bit                     overlap;             // a write of the tile was in flight
    bit                     lost_fill;           // may meet its line installed from a fill in error
    bit                     lost_required;       // must be answered as unwritten
    rfc_tb_burst            burst;               // its AXI read, if any
    bit [ROW_BITS-1:0]      rows [$];
    bit                     errors [$];
  endclass

endpackage
