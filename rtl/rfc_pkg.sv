// Shared sizes and codes of the compressor.
package rfc_pkg;

  // SIZING
  localparam int LANE_PIXELS = 16;               // samples coded per cycle in a lane (8 or 16)

  // TILE GEOMETRY
  localparam int SAMPLE_BITS = 10;
  localparam int ROW_SAMPLES = 16;
  localparam int ROW_BITS = SAMPLE_BITS * ROW_SAMPLES;
  localparam int TILE_ROWS = 4;
  localparam int SECTOR_BITS = 256;
  localparam int TILE_MAX_SECTORS = 3;
  localparam int TILE_MAX_BITS = SECTOR_BITS * TILE_MAX_SECTORS;
  localparam int ADDR_BITS = 32;
  localparam int TILE_BITS = 25;                 // tile number = address bits 31 to 7
  localparam int LINE_ADDR_BITS = 26;            // metadata line = address bits 31 to 6
  localparam int STREAM_BITS = 3;
  localparam int STREAMS = 8;

  // CANDIDATES
  // Index 0 to 4: unclamped steps 1, 2, 4, 8, 16. Index 5: step 16 with fields clamped to fit one sector.
  localparam int CANDIDATES = 6;
  localparam int CAND_CLAMPED = 5;
  localparam int STEP_BITS = 3;
  localparam int CLAMP_WIDTH = 3;                // field width of the clamped candidate
  localparam int WIDTH_FIELD_BITS = 4;
  localparam int HEADER_BITS = 5;                // mode (2) and step index (3) at bit 0 of the first sector
  localparam int DRIFT_BITS = 4;
  localparam int DRIFT_MAX = 15;

  // METADATA MODES
  localparam logic [1:0] MODE_NONE = 2'd0;       // never written
  localparam logic [1:0] MODE_LOSSLESS = 2'd1;
  localparam logic [1:0] MODE_BOUNDED = 2'd2;
  localparam logic [1:0] MODE_FIXED = 2'd3;

  // METADATA CACHE
  localparam int BANKS = 4;
  localparam int BANK_ROWS = 256;
  localparam int LINE_TILES = 64;
  localparam int TAG_BITS = 11;                  // tile number bits 24 to 14
  localparam int ENTRY_BITS = 8;                 // mode, sector count, drift

  // LINK CREDITS
  localparam int META_CREDITS = 8;               // lookups outstanding on one mw_ or mr_ link
  localparam int AW_CREDITS = 4;                 // write requests queued at the top per lane
  localparam int AR_CREDITS = 4;                 // read requests queued at the top per lane
  localparam int MEM_CREDITS = 2;                // fill and writeback requests queued at the top
  localparam int SLOT_LATENCY = 3;               // cycles from a slot grant at the pins to the sector at the pins

  // AXI
  localparam int AXI_DATA_BITS = 256;
  localparam int AXI_ID_BITS = 4;
  localparam logic [3:0] AXI_ID_META = 4'd4;

  // SCAN
  localparam int LANE_CHAINS = 12;
  localparam int RATE_CHAINS = 10;
  localparam int TOP_CHAINS = 8;                 // 7 on clk, 1 on pclk
  localparam int SCAN_CHAINS = 4 * LANE_CHAINS + RATE_CHAINS + TOP_CHAINS;

endpackage
