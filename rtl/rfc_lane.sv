// Lane partition: codes fabric tiles into sectors and decodes them back.
module rfc_lane
  import rfc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  // Scan chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANE_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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
  output logic [TILE_BITS-1:0]     sw_aw_tile,
  output logic [1:0]               sw_aw_len,
  input  logic                     sw_aw_credit,
  input  logic                     sw_slot,
  output logic                     sw_wvalid,
  output logic [SECTOR_BITS-1:0]   sw_wdata,
  input  logic                     sw_b_valid,

  // AXI READ AND BROADCAST BUS
  output logic                     sr_ar_valid,
  output logic [TILE_BITS-1:0]     sr_ar_tile,
  output logic [1:0]               sr_ar_len,
  input  logic                     sr_ar_credit,
  input  logic                     sr_r_valid,
  input  logic [SECTOR_BITS-1:0]   sr_r_data,
  input  logic                     sr_r_last,
  input  logic [1:0]               sr_r_resp
);

  // RESETS
  // The handshake outputs of each edge are gated by a synchronizer of their own, so that the reset AND at a
  // pin does not wait behind the tree that resets the whole lane. Any two synchronizers release at most a
  // cycle apart, and no handshake output can rise within two cycles of the release.
  logic rst_sync_n;
  logic fabric_reset_n;
  logic link_reset_n;

  rfc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  rfc_reset_sync u_fabric_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_reset_n)
  );

  rfc_reset_sync u_link_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (link_reset_n)
  );

  // PORT ENABLE
  logic lane_enable;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lane_enable <= 1'b0;
    end else begin
      lane_enable <= mw_enable;
    end
  end

  // SCAN
  assign scan_out = '0;

  // WRITE PATH
  rfc_lane_write u_write (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .fabric_reset_n  (fabric_reset_n),
    .link_reset_n    (link_reset_n),
    .scan_en         (scan_en),
    .lane_enable     (lane_enable),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_pixels       (wr_pixels),
    .wr_last         (wr_last),
    .wr_addr         (wr_addr),
    .wr_stream       (wr_stream),
    .wr_done         (wr_done),
    .mw_frame_error  (mw_frame_error),
    .mw_req_valid    (mw_req_valid),
    .mw_req_tile     (mw_req_tile),
    .mw_req_stream   (mw_req_stream),
    .mw_req_sectors  (mw_req_sectors),
    .mw_req_error    (mw_req_error),
    .mw_rsp_valid    (mw_rsp_valid),
    .mw_rsp_mode     (mw_rsp_mode),
    .mw_rsp_step     (mw_rsp_step),
    .mw_rsp_sectors  (mw_rsp_sectors),
    .sw_aw_valid     (sw_aw_valid),
    .sw_aw_tile      (sw_aw_tile),
    .sw_aw_len       (sw_aw_len),
    .sw_aw_credit    (sw_aw_credit),
    .sw_slot         (sw_slot),
    .sw_wvalid       (sw_wvalid),
    .sw_wdata        (sw_wdata),
    .sw_b_valid      (sw_b_valid)
  );

  // READ PATH
  rfc_lane_read u_read (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .fabric_reset_n (fabric_reset_n),
    .link_reset_n   (link_reset_n),
    .scan_en        (scan_en),
    .lane_enable    (lane_enable),
    .rd_req_valid   (rd_req_valid),
    .rd_req_ready   (rd_req_ready),
    .rd_req_addr    (rd_req_addr),
    .rd_req_stream  (rd_req_stream),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_pixels      (rd_pixels),
    .rd_last        (rd_last),
    .rd_error       (rd_error),
    .mr_req_valid   (mr_req_valid),
    .mr_req_tile    (mr_req_tile),
    .mr_req_stream  (mr_req_stream),
    .mr_rsp_valid   (mr_rsp_valid),
    .mr_rsp_mode    (mr_rsp_mode),
    .mr_rsp_sectors (mr_rsp_sectors),
    .sr_ar_valid    (sr_ar_valid),
    .sr_ar_tile     (sr_ar_tile),
    .sr_ar_len      (sr_ar_len),
    .sr_ar_credit   (sr_ar_credit),
    .sr_r_valid     (sr_r_valid),
    .sr_r_data      (sr_r_data),
    .sr_r_last      (sr_r_last),
    .sr_r_resp      (sr_r_resp)
  );

endmodule
