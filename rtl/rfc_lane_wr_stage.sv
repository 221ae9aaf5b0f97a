// Staging store of raw tiles and their addresses.
module rfc_lane_wr_stage
  import rfc_pkg::*;
#(
  parameter int STAGE_TILES = 8,
  parameter int STAGE_INDEX_BITS = 3
) (
  input  logic                         clk,
  input  logic                         scan_en,

  // ROW WRITE
  input  logic                         row_write,
  input  logic [STAGE_INDEX_BITS-1:0]  row_entry,
  input  logic [1:0]                   row_index,
  input  logic [ROW_BITS-1:0]          row_pixels,
  input  logic [TILE_BITS-1:0]         row_tile,
  input  logic [STREAM_BITS-1:0]       row_stream,

  // ENCODER READS
  input  logic [STAGE_TILES*TILE_ROWS-1:0] read_select,   // one-hot, entry-major
  output logic [ROW_BITS-1:0]          read_pixels,
  input  logic [STAGE_INDEX_BITS-1:0]  info_entry,
  output logic [TILE_BITS-1:0]         info_tile,

  // REQUEST READ
  input  logic [STAGE_INDEX_BITS-1:0]  request_entry,
  output logic [TILE_BITS-1:0]         request_tile,
  output logic [STREAM_BITS-1:0]       request_stream
);

  localparam int HEADER_WIDTH = TILE_BITS + STREAM_BITS;

  logic [ROW_BITS-1:0]     rows [STAGE_TILES][TILE_ROWS];
  logic [HEADER_WIDTH-1:0] headers [STAGE_TILES];
  logic [TILE_BITS-1:0]    tiles [STAGE_TILES];

  // STORAGE
  for (genvar entry = 0; entry < STAGE_TILES; entry++) begin : tile_entry
    for (genvar row = 0; row < TILE_ROWS; row++) begin : tile_row
      rfc_lane_wr_gated_register #(
        .WIDTH (ROW_BITS)
      ) u_row (
        .clk      (clk),
        .scan_en  (scan_en),
        .enable   (row_write && row_entry == STAGE_INDEX_BITS'(entry) && row_index == 2'(row)),
        .data_in  (row_pixels),
        .data_out (rows[entry][row])
      );
    end

    rfc_lane_wr_gated_register #(
      .WIDTH (HEADER_WIDTH)
    ) u_header (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (row_write && row_entry == STAGE_INDEX_BITS'(entry) && row_index == 2'd0),
      .data_in  ({row_stream, row_tile}),
      .data_out (headers[entry])
    );

    assign tiles[entry] = headers[entry][TILE_BITS-1:0];
  end

  // READS
  always_comb begin
    read_pixels = '0;
    for (int entry = 0; entry < STAGE_TILES; entry++) begin
      for (int row = 0; row < TILE_ROWS; row++) begin
        read_pixels = read_pixels | ({ROW_BITS{read_select[entry*TILE_ROWS + row]}} & rows[entry][row]);
      end
    end
  end
  assign info_tile = tiles[info_entry];
  assign {request_stream, request_tile} = headers[request_entry];

endmodule
