// Size measure behind the ingress that frames its beats, with the sizes as the metadata client takes them.
module write_measure
  import rfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fabric_reset_n,
  input  logic                   link_reset_n,
  input  logic                   lane_enable,
  input  logic                   wr_valid,
  output logic                   wr_ready,
  input  logic [ROW_BITS-1:0]    wr_pixels,
  input  logic                   wr_last,
  input  logic [ADDR_BITS-1:0]   wr_addr,
  input  logic [STREAM_BITS-1:0] wr_stream,
  output logic                   frame_error,
  output logic                   row_write,
  output logic [2:0]             row_entry,
  output logic [1:0]             row_index,
  output logic [ROW_BITS-1:0]    row_pixels,
  output logic [TILE_BITS-1:0]   row_tile,
  output logic [STREAM_BITS-1:0] row_stream,
  input  logic                   entry_release,
  output logic                   done,
  output logic [2:0]             done_entry,
  output logic [2*CANDIDATES-1:0] sectors_seen,
  output logic [DRIFT_BITS*CANDIDATES-1:0] errors
);

  logic [2*CANDIDATES-1:0]            sectors;

  logic                               beat_valid;
  logic [1:0]                         beat_row;
  logic                               beat_pass;
  logic                               beat_end;
  logic [2:0]                         beat_entry;
  logic [LANE_PIXELS*SAMPLE_BITS-1:0] beat_pixels;

  rfc_lane_wr_ingress u_ingress (.*);
  rfc_lane_wr_measure u_measure (.*);

  // The sizes are read only with done (rfc_lane_wr_meta.sv:51-55). Between tiles they are summed from
  // registers that no reset sets, and the clamped candidate's sum can pass 14 there.
  assign sectors_seen = done ? sectors : '0;

endmodule
