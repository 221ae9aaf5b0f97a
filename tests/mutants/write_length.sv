// Write buffer with the AW length as the top takes it, only beside the valid.
module write_length_seen
  import rfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fabric_reset_n,
  input  logic                   link_reset_n,
  input  logic                   sector_valid,
  input  logic                   sector_last,
  input  logic [SECTOR_BITS-1:0] sector_data,
  input  logic                   reserve,
  input  logic [1:0]             reserve_sectors,
  input  logic [TILE_BITS-1:0]   reserve_tile,
  output logic [6:0]             free_sectors,
  output logic                   queue_space,
  output logic                   sw_aw_valid,
  output logic [TILE_BITS-1:0]   sw_aw_tile,
  output logic [1:0]             sw_aw_len_seen,
  input  logic                   sw_aw_credit,
  input  logic                   sw_slot,
  output logic                   sw_wvalid,
  output logic [SECTOR_BITS-1:0] sw_wdata,
  input  logic                   sw_b_valid,
  output logic                   wr_done
);

  logic [1:0] sw_aw_len;

  rfc_lane_wr_buffer u_buffer (.*);

  // The corridor delays sw_aw_len and sw_aw_valid alike (gauze_rfc.sv, u_request_valid and u_request_data),
  // and the top's AW queue pushes the length only with the valid (rfc_top_axi.sv, g_aw_queue).
  assign sw_aw_len_seen = sw_aw_len & {2{sw_aw_valid}};

endmodule
