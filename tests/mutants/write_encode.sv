// Encoder with the staging store whose reads it selects, as in the lane's write path.
module write_encode
  import rfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   row_write,
  input  logic [2:0]             row_entry,
  input  logic [1:0]             row_index,
  input  logic [ROW_BITS-1:0]    row_pixels,
  input  logic [TILE_BITS-1:0]   row_tile,
  input  logic [STREAM_BITS-1:0] row_stream,
  input  logic [2:0]             request_entry,
  output logic [TILE_BITS-1:0]   request_tile,
  output logic [STREAM_BITS-1:0] request_stream,
  input  logic                   decision_valid,
  input  logic [1:0]             decision_mode,
  input  logic [STEP_BITS-1:0]   decision_step,
  input  logic [1:0]             decision_sectors,
  output logic                   decision_pop,
  output logic                   entry_release,
  input  logic [6:0]             free_sectors,
  input  logic                   queue_space,
  output logic                   reserve,
  output logic [1:0]             reserve_sectors,
  output logic [TILE_BITS-1:0]   reserve_tile,
  output logic                   string_valid,
  output logic                   string_first,
  output logic                   string_last,
  output logic [1:0]             string_sectors,
  output logic [7:0]             string_length,
  output logic [183:0]           string_bits,
  output logic [2:0]             info_entry
);

  logic                                scan_en;
  logic [8*TILE_ROWS-1:0]              read_select;
  logic [ROW_BITS-1:0]                 read_pixels;
  logic [TILE_BITS-1:0]                info_tile;

  // Functional mode, as in sign-off's equivalence check
  assign scan_en = 1'b0;

  rfc_lane_wr_stage u_stage (.*);
  rfc_lane_wr_encoder u_encoder (.*);

endmodule
