// Write path of the lane, from fabric rows to sectors on the merge bus.
module rfc_lane_write
  import rfc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              fabric_reset_n,
  input  logic                              link_reset_n,
  input  logic                              scan_en,
  input  logic                              lane_enable,

  // FABRIC WRITE
  input  logic                              wr_valid,
  output logic                              wr_ready,
  input  logic [ROW_BITS-1:0]               wr_pixels,
  input  logic                              wr_last,
  input  logic [ADDR_BITS-1:0]              wr_addr,
  input  logic [STREAM_BITS-1:0]            wr_stream,
  output logic                              wr_done,

  // METADATA WRITE LINK
  output logic                              mw_frame_error,
  output logic                              mw_req_valid,
  output logic [TILE_BITS-1:0]              mw_req_tile,
  output logic [STREAM_BITS-1:0]            mw_req_stream,
  output logic [2*CANDIDATES-1:0]           mw_req_sectors,
  output logic [DRIFT_BITS*CANDIDATES-1:0]  mw_req_error,
  input  logic                              mw_rsp_valid,
  input  logic [1:0]                        mw_rsp_mode,
  input  logic [STEP_BITS-1:0]              mw_rsp_step,
  input  logic [1:0]                        mw_rsp_sectors,

  // AXI WRITE AND MERGE BUS
  output logic                              sw_aw_valid,
  output logic [TILE_BITS-1:0]              sw_aw_tile,
  output logic [1:0]                        sw_aw_len,
  input  logic                              sw_aw_credit,
  input  logic                              sw_slot,
  output logic                              sw_wvalid,
  output logic [SECTOR_BITS-1:0]            sw_wdata,
  input  logic                              sw_b_valid
);

  localparam int STAGE_TILES = 8;                // one more would outrun the link credits
  localparam int STAGE_INDEX_BITS = 3;
  localparam int STRING_BITS = HEADER_BITS + WIDTH_FIELD_BITS + SAMPLE_BITS + (ROW_SAMPLES - 1) * (SAMPLE_BITS + 1);
  localparam int LENGTH_BITS = 8;
  localparam int SPACE_BITS = 7;

  // INGRESS
  logic                               row_write;
  logic [STAGE_INDEX_BITS-1:0]        row_entry;
  logic [1:0]                         row_index;
  logic [ROW_BITS-1:0]                row_pixels;
  logic [TILE_BITS-1:0]               row_tile;
  logic [STREAM_BITS-1:0]             row_stream;
  logic                               entry_release;
  logic                               beat_valid;
  logic [1:0]                         beat_row;
  logic                               beat_pass;
  logic                               beat_end;
  logic [STAGE_INDEX_BITS-1:0]        beat_entry;
  logic [LANE_PIXELS*SAMPLE_BITS-1:0] beat_pixels;

  rfc_lane_wr_ingress #(
    .STAGE_TILES      (STAGE_TILES),
    .STAGE_INDEX_BITS (STAGE_INDEX_BITS)
  ) u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .fabric_reset_n (fabric_reset_n),
    .link_reset_n   (link_reset_n),
    .lane_enable    (lane_enable),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_pixels      (wr_pixels),
    .wr_last        (wr_last),
    .wr_addr        (wr_addr),
    .wr_stream      (wr_stream),
    .frame_error    (mw_frame_error),
    .row_write      (row_write),
    .row_entry      (row_entry),
    .row_index      (row_index),
    .row_pixels     (row_pixels),
    .row_tile       (row_tile),
    .row_stream     (row_stream),
    .entry_release  (entry_release),
    .beat_valid     (beat_valid),
    .beat_row       (beat_row),
    .beat_pass      (beat_pass),
    .beat_end       (beat_end),
    .beat_entry     (beat_entry),
    .beat_pixels    (beat_pixels)
  );

  // MEASUREMENT
  logic                              done;
  logic [STAGE_INDEX_BITS-1:0]       done_entry;
  logic [2*CANDIDATES-1:0]           done_sectors;
  logic [DRIFT_BITS*CANDIDATES-1:0]  done_errors;

  rfc_lane_wr_measure #(
    .STAGE_INDEX_BITS (STAGE_INDEX_BITS)
  ) u_measure (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid),
    .beat_row    (beat_row),
    .beat_pass   (beat_pass),
    .beat_end    (beat_end),
    .beat_entry  (beat_entry),
    .beat_pixels (beat_pixels),
    .done        (done),
    .done_entry  (done_entry),
    .sectors     (done_sectors),
    .errors      (done_errors)
  );

  // STAGING
  logic [STAGE_TILES*TILE_ROWS-1:0] read_select;
  logic [ROW_BITS-1:0]         read_pixels;
  logic [STAGE_INDEX_BITS-1:0] info_entry;
  logic [TILE_BITS-1:0]        info_tile;
  logic [TILE_BITS-1:0]        request_tile;
  logic [STREAM_BITS-1:0]      request_stream;

  rfc_lane_wr_stage #(
    .STAGE_TILES      (STAGE_TILES),
    .STAGE_INDEX_BITS (STAGE_INDEX_BITS)
  ) u_stage (
    .clk            (clk),
    .scan_en        (scan_en),
    .row_write      (row_write),
    .row_entry      (row_entry),
    .row_index      (row_index),
    .row_pixels     (row_pixels),
    .row_tile       (row_tile),
    .row_stream     (row_stream),
    .read_select    (read_select),
    .read_pixels    (read_pixels),
    .info_entry     (info_entry),
    .info_tile      (info_tile),
    .request_entry  (done_entry),
    .request_tile   (request_tile),
    .request_stream (request_stream)
  );

  // METADATA CLIENT
  logic                 decision_valid;
  logic [1:0]           decision_mode;
  logic [STEP_BITS-1:0] decision_step;
  logic [1:0]           decision_sectors;
  logic                 decision_pop;

  rfc_lane_wr_meta u_meta (
    .clk              (clk),
    .rst_n            (rst_n),
    .link_reset_n     (link_reset_n),
    .done             (done),
    .done_tile        (request_tile),
    .done_stream      (request_stream),
    .done_sectors     (done_sectors),
    .done_errors      (done_errors),
    .mw_req_valid     (mw_req_valid),
    .mw_req_tile      (mw_req_tile),
    .mw_req_stream    (mw_req_stream),
    .mw_req_sectors   (mw_req_sectors),
    .mw_req_error     (mw_req_error),
    .mw_rsp_valid     (mw_rsp_valid),
    .mw_rsp_mode      (mw_rsp_mode),
    .mw_rsp_step      (mw_rsp_step),
    .mw_rsp_sectors   (mw_rsp_sectors),
    .decision_valid   (decision_valid),
    .decision_mode    (decision_mode),
    .decision_step    (decision_step),
    .decision_sectors (decision_sectors),
    .decision_pop     (decision_pop)
  );

  // ENCODER
  logic [SPACE_BITS-1:0]  free_sectors;
  logic                   queue_space;
  logic                   reserve;
  logic [1:0]             reserve_sectors;
  logic [TILE_BITS-1:0]   reserve_tile;
  logic                   string_valid;
  logic                   string_first;
  logic                   string_last;
  logic [1:0]             string_sectors;
  logic [LENGTH_BITS-1:0] string_length;
  logic [STRING_BITS-1:0] string_bits;

  rfc_lane_wr_encoder #(
    .STAGE_TILES      (STAGE_TILES),
    .STAGE_INDEX_BITS (STAGE_INDEX_BITS),
    .STRING_BITS      (STRING_BITS),
    .LENGTH_BITS      (LENGTH_BITS),
    .SPACE_BITS       (SPACE_BITS)
  ) u_encoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .decision_valid   (decision_valid),
    .decision_mode    (decision_mode),
    .decision_step    (decision_step),
    .decision_sectors (decision_sectors),
    .decision_pop     (decision_pop),
    .read_select      (read_select),
    .read_pixels      (read_pixels),
    .info_entry       (info_entry),
    .info_tile        (info_tile),
    .entry_release    (entry_release),
    .free_sectors     (free_sectors),
    .queue_space      (queue_space),
    .reserve          (reserve),
    .reserve_sectors  (reserve_sectors),
    .reserve_tile     (reserve_tile),
    .string_valid     (string_valid),
    .string_first     (string_first),
    .string_last      (string_last),
    .string_sectors   (string_sectors),
    .string_length    (string_length),
    .string_bits      (string_bits)
  );

  // PACKER
  logic                   sector_valid;
  logic                   sector_last;
  logic [SECTOR_BITS-1:0] sector_data;

  rfc_lane_wr_packer #(
    .STRING_BITS (STRING_BITS),
    .LENGTH_BITS (LENGTH_BITS)
  ) u_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .string_valid   (string_valid),
    .string_first   (string_first),
    .string_last    (string_last),
    .string_sectors (string_sectors),
    .string_length  (string_length),
    .string_bits    (string_bits),
    .sector_valid   (sector_valid),
    .sector_last    (sector_last),
    .sector_data    (sector_data)
  );

  // WRITE BUFFER
  rfc_lane_wr_buffer #(
    .SPACE_BITS (SPACE_BITS)
  ) u_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .fabric_reset_n  (fabric_reset_n),
    .link_reset_n    (link_reset_n),
    .sector_valid    (sector_valid),
    .sector_last     (sector_last),
    .sector_data     (sector_data),
    .reserve         (reserve),
    .reserve_sectors (reserve_sectors),
    .reserve_tile    (reserve_tile),
    .free_sectors    (free_sectors),
    .queue_space     (queue_space),
    .sw_aw_valid     (sw_aw_valid),
    .sw_aw_tile      (sw_aw_tile),
    .sw_aw_len       (sw_aw_len),
    .sw_aw_credit    (sw_aw_credit),
    .sw_slot         (sw_slot),
    .sw_wvalid       (sw_wvalid),
    .sw_wdata        (sw_wdata),
    .sw_b_valid      (sw_b_valid),
    .wr_done         (wr_done)
  );

endmodule
