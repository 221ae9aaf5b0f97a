// Lane read path, which looks tiles up, reads their sectors and decodes them back to rows.
module rfc_lane_read
  import rfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fabric_reset_n,
  input  logic                   link_reset_n,
  input  logic                   scan_en,
  input  logic                   lane_enable,

  // FABRIC READ
  input  logic                   rd_req_valid,
  output logic                   rd_req_ready,
  input  logic [ADDR_BITS-1:0]   rd_req_addr,
  input  logic [STREAM_BITS-1:0] rd_req_stream,
  output logic                   rd_valid,
  input  logic                   rd_ready,
  output logic [ROW_BITS-1:0]    rd_pixels,
  output logic                   rd_last,
  output logic                   rd_error,

  // METADATA READ LINK
  output logic                   mr_req_valid,
  output logic [TILE_BITS-1:0]   mr_req_tile,
  output logic [STREAM_BITS-1:0] mr_req_stream,
  input  logic                   mr_rsp_valid,
  // The decoder takes the step from the tile header, so the looked-up mode is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             mr_rsp_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]             mr_rsp_sectors,

  // AXI READ AND BROADCAST BUS
  output logic                   sr_ar_valid,
  output logic [TILE_BITS-1:0]   sr_ar_tile,
  output logic [1:0]             sr_ar_len,
  input  logic                   sr_ar_credit,
  input  logic                   sr_r_valid,
  input  logic [SECTOR_BITS-1:0] sr_r_data,
  // Beats are counted against the reservations, so the burst end marker is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   sr_r_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]             sr_r_resp
);

  localparam int WINDOW_BITS = WIDTH_FIELD_BITS + ROW_SAMPLES * (SAMPLE_BITS + 1);

  // LOOKUP AND RESERVATION
  logic       tile_valid;
  logic [1:0] tile_sectors;
  logic       tile_pop;
  logic       sector_read;

  rfc_lane_rd_lookup u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .fabric_reset_n (fabric_reset_n),
    .link_reset_n   (link_reset_n),
    .lane_enable    (lane_enable),
    .rd_req_valid   (rd_req_valid),
    .rd_req_ready   (rd_req_ready),
    .rd_req_addr    (rd_req_addr),
    .rd_req_stream  (rd_req_stream),
    .mr_req_valid   (mr_req_valid),
    .mr_req_tile    (mr_req_tile),
    .mr_req_stream  (mr_req_stream),
    .mr_rsp_valid   (mr_rsp_valid),
    .mr_rsp_sectors (mr_rsp_sectors),
    .sr_ar_valid    (sr_ar_valid),
    .sr_ar_tile     (sr_ar_tile),
    .sr_ar_len      (sr_ar_len),
    .sr_ar_credit   (sr_ar_credit),
    .tile_valid     (tile_valid),
    .tile_sectors   (tile_sectors),
    .tile_pop       (tile_pop),
    .sector_read    (sector_read)
  );

  // SECTOR BUFFER
  logic [1:0]             buffer_busy;
  logic                   load_start;
  logic                   load_target;
  logic                   load_empty;
  logic                   land_valid;
  logic                   land_target;
  logic [1:0]             land_slot;
  logic                   land_error;
  logic [SECTOR_BITS-1:0] land_data;

  rfc_lane_rd_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .sr_r_valid   (sr_r_valid),
    .sr_r_data    (sr_r_data),
    .sr_r_resp    (sr_r_resp),
    .tile_valid   (tile_valid),
    .tile_sectors (tile_sectors),
    .tile_pop     (tile_pop),
    .sector_read  (sector_read),
    .buffer_busy  (buffer_busy),
    .load_start   (load_start),
    .load_target  (load_target),
    .load_empty   (load_empty),
    .land_valid   (land_valid),
    .land_target  (land_target),
    .land_slot    (land_slot),
    .land_error   (land_error),
    .land_data    (land_data)
  );

  // UNPACKER
  logic                   launch_allowed;
  logic                   row_launch;
  logic                   row_valid;
  logic [WINDOW_BITS-1:0] row_window;
  logic [1:0]             row_index;
  logic [SAMPLE_BITS:0]   row_widths;
  logic [STEP_BITS-1:0]   row_step;
  logic [SAMPLE_BITS-1:0] row_first;
  logic                   row_error;

  rfc_lane_rd_unpack #(
    .WINDOW_BITS (WINDOW_BITS)
  ) u_unpack (
    .clk            (clk),
    .rst_n          (rst_n),
    .buffer_busy    (buffer_busy),
    .load_start     (load_start),
    .load_target    (load_target),
    .load_empty     (load_empty),
    .land_valid     (land_valid),
    .land_target    (land_target),
    .land_slot      (land_slot),
    .land_error     (land_error),
    .land_data      (land_data),
    .launch_allowed (launch_allowed),
    .row_launch     (row_launch),
    .row_valid      (row_valid),
    .row_window     (row_window),
    .row_index      (row_index),
    .row_widths     (row_widths),
    .row_step       (row_step),
    .row_first      (row_first),
    .row_error      (row_error)
  );

  // RECONSTRUCTION AND OUTPUT
  rfc_lane_rd_rebuild #(
    .WINDOW_BITS (WINDOW_BITS)
  ) u_rebuild (
    .clk            (clk),
    .rst_n          (rst_n),
    .fabric_reset_n (fabric_reset_n),
    .scan_en        (scan_en),
    .launch_allowed (launch_allowed),
    .row_launch     (row_launch),
    .row_valid      (row_valid),
    .row_window     (row_window),
    .row_index      (row_index),
    .row_widths     (row_widths),
    .row_step       (row_step),
    .row_first      (row_first),
    .row_error      (row_error),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_pixels      (rd_pixels),
    .rd_last        (rd_last),
    .rd_error       (rd_error)
  );

endmodule
