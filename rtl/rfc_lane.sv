// Lane partition: codes fabric tiles into sectors and decodes them back.
module rfc_lane
  import rfc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [LANE_CHAINS-1:0]   scan_in,
  output logic [LANE_CHAINS-1:0]   scan_out,

  // FABRIC WRITE
  input  logic                     wr_valid,
  output logic                     wr_ready,
  input  logic [ROW_BITS-1:0]      wr_pixels,
  input  logic                     wr_last,
  input  logic [ADDR_BITS-1:0]     wr_addr,
  input  logic [STREAM_BITS-1:0]   wr_stream,
  output logic                     wr_done,

  // FABRIC READ
  input  logic                     rd_req_valid,
  output logic                     rd_req_ready,
  input  logic [ADDR_BITS-1:0]     rd_req_addr,
  input  logic [STREAM_BITS-1:0]   rd_req_stream,
  output logic                     rd_valid,
  input  logic                     rd_ready,
  output logic [ROW_BITS-1:0]      rd_pixels,
  output logic                     rd_last,
  output logic                     rd_error,

  // METADATA WRITE LINK
  input  logic                     mw_enable,
  output logic                     mw_frame_error,
  output logic                     mw_req_valid,
  output logic [TILE_BITS-1:0]     mw_req_tile,
  output logic [STREAM_BITS-1:0]   mw_req_stream,
  output logic [2*CANDIDATES-1:0]  mw_req_sectors,
  output logic [4*CANDIDATES-1:0]  mw_req_error,
  input  logic                     mw_rsp_valid,
  input  logic [1:0]               mw_rsp_mode,
  input  logic [STEP_BITS-1:0]     mw_rsp_step,
  input  logic [1:0]               mw_rsp_sectors,

  // METADATA READ LINK
  output logic                     mr_req_valid,
  output logic [TILE_BITS-1:0]     mr_req_tile,
  output logic [STREAM_BITS-1:0]   mr_req_stream,
  input  logic                     mr_rsp_valid,
  input  logic [1:0]               mr_rsp_mode,
  input  logic [1:0]               mr_rsp_sectors,

  // AXI WRITE AND MERGE BUS
  output logic                     sw_aw_valid,
  output logic [ADDR_BITS-1:0]     sw_aw_addr,
  output logic [1:0]               sw_aw_len,
  input  logic                     sw_aw_credit,
  input  logic                     sw_slot,
  output logic                     sw_wvalid,
  output logic [SECTOR_BITS-1:0]   sw_wdata,
  input  logic                     sw_b_valid,
  input  logic [1:0]               sw_b_resp,

  // AXI READ AND BROADCAST BUS
  output logic                     sr_ar_valid,
  output logic [ADDR_BITS-1:0]     sr_ar_addr,
  output logic [1:0]               sr_ar_len,
  input  logic                     sr_ar_credit,
  input  logic                     sr_r_valid,
  input  logic [SECTOR_BITS-1:0]   sr_r_data,
  input  logic                     sr_r_last,
  input  logic [1:0]               sr_r_resp
);

endmodule
