// Top of the reference-frame compressor: four lanes, the rate partition, AXI4 and APB.
module gauze_rfc
  import rfc_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic                     clk,
  input  logic                     pclk,
  input  logic                     rst_n,
  input  logic                     presetn,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // LANE 0
  input  logic                     lane0_wr_valid,
  output logic                     lane0_wr_ready,
  input  logic [ROW_BITS-1:0]      lane0_wr_pixels,
  input  logic                     lane0_wr_last,
  input  logic [ADDR_BITS-1:0]     lane0_wr_addr,
  input  logic [STREAM_BITS-1:0]   lane0_wr_stream,
  output logic                     lane0_wr_done,
  input  logic                     lane0_rd_req_valid,
  output logic                     lane0_rd_req_ready,
  input  logic [ADDR_BITS-1:0]     lane0_rd_req_addr,
  input  logic [STREAM_BITS-1:0]   lane0_rd_req_stream,
  output logic                     lane0_rd_valid,
  input  logic                     lane0_rd_ready,
  output logic [ROW_BITS-1:0]      lane0_rd_pixels,
  output logic                     lane0_rd_last,
  output logic                     lane0_rd_error,

  // LANE 1
  input  logic                     lane1_wr_valid,
  output logic                     lane1_wr_ready,
  input  logic [ROW_BITS-1:0]      lane1_wr_pixels,
  input  logic                     lane1_wr_last,
  input  logic [ADDR_BITS-1:0]     lane1_wr_addr,
  input  logic [STREAM_BITS-1:0]   lane1_wr_stream,
  output logic                     lane1_wr_done,
  input  logic                     lane1_rd_req_valid,
  output logic                     lane1_rd_req_ready,
  input  logic [ADDR_BITS-1:0]     lane1_rd_req_addr,
  input  logic [STREAM_BITS-1:0]   lane1_rd_req_stream,
  output logic                     lane1_rd_valid,
  input  logic                     lane1_rd_ready,
  output logic [ROW_BITS-1:0]      lane1_rd_pixels,
  output logic                     lane1_rd_last,
  output logic                     lane1_rd_error,

  // LANE 2
  input  logic                     lane2_wr_valid,
  output logic                     lane2_wr_ready,
  input  logic [ROW_BITS-1:0]      lane2_wr_pixels,
  input  logic                     lane2_wr_last,
  input  logic [ADDR_BITS-1:0]     lane2_wr_addr,
  input  logic [STREAM_BITS-1:0]   lane2_wr_stream,
  output logic                     lane2_wr_done,
  input  logic                     lane2_rd_req_valid,
  output logic                     lane2_rd_req_ready,
  input  logic [ADDR_BITS-1:0]     lane2_rd_req_addr,
  input  logic [STREAM_BITS-1:0]   lane2_rd_req_stream,
  output logic                     lane2_rd_valid,
  input  logic                     lane2_rd_ready,
  output logic [ROW_BITS-1:0]      lane2_rd_pixels,
  output logic                     lane2_rd_last,
  output logic                     lane2_rd_error,

  // LANE 3
  input  logic                     lane3_wr_valid,
  output logic                     lane3_wr_ready,
  input  logic [ROW_BITS-1:0]      lane3_wr_pixels,
  input  logic                     lane3_wr_last,
  input  logic [ADDR_BITS-1:0]     lane3_wr_addr,
  input  logic [STREAM_BITS-1:0]   lane3_wr_stream,
  output logic                     lane3_wr_done,
  input  logic                     lane3_rd_req_valid,
  output logic                     lane3_rd_req_ready,
  input  logic [ADDR_BITS-1:0]     lane3_rd_req_addr,
  input  logic [STREAM_BITS-1:0]   lane3_rd_req_stream,
  output logic                     lane3_rd_valid,
  input  logic                     lane3_rd_ready,
  output logic [ROW_BITS-1:0]      lane3_rd_pixels,
  output logic                     lane3_rd_last,
  output logic                     lane3_rd_error,

  // AXI4 MASTER
  output logic                     axi_awvalid,
  input  logic                     axi_awready,
  output logic [AXI_ID_BITS-1:0]   axi_awid,
  output logic [ADDR_BITS-1:0]     axi_awaddr,
  output logic [7:0]               axi_awlen,
  output logic [2:0]               axi_awsize,
  output logic [1:0]               axi_awburst,
  output logic                     axi_awlock,
  output logic [3:0]               axi_awcache,
  output logic [2:0]               axi_awprot,
  output logic [3:0]               axi_awqos,
  output logic                     axi_wvalid,
  input  logic                     axi_wready,
  output logic [AXI_DATA_BITS-1:0] axi_wdata,
  output logic [AXI_DATA_BITS/8-1:0] axi_wstrb,
  output logic                     axi_wlast,
  input  logic                     axi_bvalid,
  output logic                     axi_bready,
  input  logic [AXI_ID_BITS-1:0]   axi_bid,
  input  logic [1:0]               axi_bresp,
  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  output logic [AXI_ID_BITS-1:0]   axi_arid,
  output logic [ADDR_BITS-1:0]     axi_araddr,
  output logic [7:0]               axi_arlen,
  output logic [2:0]               axi_arsize,
  output logic [1:0]               axi_arburst,
  output logic                     axi_arlock,
  output logic [3:0]               axi_arcache,
  output logic [2:0]               axi_arprot,
  output logic [3:0]               axi_arqos,
  input  logic                     axi_rvalid,
  output logic                     axi_rready,
  input  logic [AXI_ID_BITS-1:0]   axi_rid,
  input  logic [AXI_DATA_BITS-1:0] axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,

  // MEMORY CONTROLLER
  input  logic [7:0]               cong_level,

  // APB
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr
);


  localparam int POSITIONS = 5;                  // lane0, lane1, rate, lane2, lane3; the east end follows
  localparam int POSITION_RATE = 2;
  localparam int REQUEST_BITS = 2 * (TILE_BITS + 2);

  // Position of each lane on the corridor, and the stages from there to the east end.
  function automatic int lane_position(input int lane);
    return lane < 2 ? lane : lane + 1;
  endfunction

  function automatic logic [2:0] owner_at(input int position);
    return position == POSITION_RATE ? 3'd4 : 3'(position < POSITION_RATE ? position : position - 1);
  endfunction

  // ---------------------------------------------------------------- RESETS

  logic core_sync_n;
  logic regs_rst_n;
  logic [POSITIONS:0] position_rst_n;             // indexed like the corridor, POSITIONS is the east end
  logic axi_rst_n;
  logic apb_rst_n;

  rfc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_n)
  );

  // RESET DISTRIBUTION
  // The top's registers take their reset one edge after the synchronizer, from copies of one flop: one for the
  // registers and one at every corridor position and at the east end, each placed among the registers it resets.
  // The asynchronous assertion thus stops at these flops, and no reset tree has to span the die within a cycle.
  always_ff @(posedge clk) begin
    regs_rst_n <= core_sync_n;
    position_rst_n <= {(POSITIONS + 1){core_sync_n}};
  end

  // The AXI handshake pins have a synchronizer of their own, placed at the east end beside them.
  rfc_reset_sync u_axi_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (axi_rst_n)
  );

  rfc_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // ---------------------------------------------------------------- PARTITION WIRES

  // LANE LINKS
  logic [3:0]                         mw_frame_error;
  logic [3:0]                         mw_req_valid;
  logic [3:0][TILE_BITS-1:0]          mw_req_tile;
  logic [3:0][STREAM_BITS-1:0]        mw_req_stream;
  logic [3:0][2*CANDIDATES-1:0]       mw_req_sectors;
  logic [3:0][4*CANDIDATES-1:0]       mw_req_error;
  logic [3:0]                         mw_rsp_valid;
  logic [3:0][1:0]                    mw_rsp_mode;
  logic [3:0][STEP_BITS-1:0]          mw_rsp_step;
  logic [3:0][1:0]                    mw_rsp_sectors;
  logic [3:0]                         mr_req_valid;
  logic [3:0][TILE_BITS-1:0]          mr_req_tile;
  logic [3:0][STREAM_BITS-1:0]        mr_req_stream;
  logic [3:0]                         mr_rsp_valid;
  logic [3:0][1:0]                    mr_rsp_mode;
  logic [3:0][1:0]                    mr_rsp_sectors;
  logic [3:0]                         sw_aw_valid;
  logic [3:0][TILE_BITS-1:0]          sw_aw_tile;
  logic [3:0][1:0]                    sw_aw_len;
  logic [3:0]                         sw_aw_credit;
  logic [3:0]                         sw_b_valid;
  logic [3:0]                         sr_ar_valid;
  logic [3:0][TILE_BITS-1:0]          sr_ar_tile;
  logic [3:0][1:0]                    sr_ar_len;
  logic [3:0]                         sr_ar_credit;
  logic                               mw_enable;

  // RATE LINKS
  logic                               mem_aw_valid;
  logic [LINE_ADDR_BITS-1:0]          mem_aw_line;
  logic                               mem_aw_credit;
  logic                               mem_b_valid;
  logic                               mem_ar_valid;
  logic [LINE_ADDR_BITS-1:0]          mem_ar_line;
  logic                               mem_ar_credit;
  logic                               press_wbeat;
  logic [7:0]                         press_cong;
  logic                               reg_valid;
  logic                               reg_write;
  logic [5:0]                         reg_addr;
  logic [31:0]                        reg_wdata;
  logic                               reg_ack;
  logic [31:0]                        reg_rdata;
  logic                               reg_ready;

  // CORRIDOR, INDEXED BY POSITION (5 IS THE EAST END)
  // The west end drives its westbound token and broadcast valid and ID as
  // constants, which nothing reads.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [POSITIONS:0][4:0]            token_west;
  logic [POSITIONS-1:0][4:0]          token_east;
  logic [POSITIONS-1:0]               slot;
  logic [POSITIONS-1:0]               sender_wvalid;
  logic [POSITIONS-1:0][SECTOR_BITS-1:0] sender_wdata;
  logic [POSITIONS-1:0][SECTOR_BITS-1:0] merge;
  logic [POSITIONS:0]                 bcast_valid;
  logic [POSITIONS:0][AXI_ID_BITS-1:0] bcast_id;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [POSITIONS:0][SECTOR_BITS-1:0] bcast_data;
  logic [POSITIONS:0]                 bcast_last;
  logic [POSITIONS:0][1:0]            bcast_resp;
  logic [POSITIONS-1:0]               receiver_valid;

  // EAST END LINKS
  logic [3:0]                         east_aw_valid;
  logic [3:0][TILE_BITS-1:0]          east_aw_tile;
  logic [3:0][1:0]                    east_aw_len;
  logic [3:0]                         east_ar_valid;
  logic [3:0][TILE_BITS-1:0]          east_ar_tile;
  logic [3:0][1:0]                    east_ar_len;
  logic                               east_mem_aw_valid;
  logic [LINE_ADDR_BITS-1:0]          east_mem_aw_line;
  logic                               east_mem_ar_valid;
  logic [LINE_ADDR_BITS-1:0]          east_mem_ar_line;
  logic [4:0]                         east_aw_credit;
  logic [4:0]                         east_ar_credit;
  logic [4:0]                         east_b_valid;
  logic                               east_press_wbeat;
  logic [7:0]                         east_press_cong;
  logic                               b_error;
  logic                               r_error;

  // SENSOR
  logic                               sensor_en;
  logic [1:0]                         sensor_chan;
  logic [11:0]                        sensor_code;
  logic                               sensor_valid;

  // BRIDGE
  logic                               bridge_request;
  logic [8:2]                         bridge_addr;
  logic                               bridge_write;
  logic [31:0]                        bridge_wdata;
  logic                               bridge_ack;
  logic [31:0]                        bridge_rdata;
  logic                               bridge_error;

  // ---------------------------------------------------------------- LANES

  rfc_lane u_lane0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[0*LANE_CHAINS +: LANE_CHAINS]),
    .wr_valid       (lane0_wr_valid),
    .wr_ready       (lane0_wr_ready),
    .wr_pixels      (lane0_wr_pixels),
    .wr_last        (lane0_wr_last),
    .wr_addr        (lane0_wr_addr),
    .wr_stream      (lane0_wr_stream),
    .wr_done        (lane0_wr_done),
    .rd_req_valid   (lane0_rd_req_valid),
    .rd_req_ready   (lane0_rd_req_ready),
    .rd_req_addr    (lane0_rd_req_addr),
    .rd_req_stream  (lane0_rd_req_stream),
    .rd_valid       (lane0_rd_valid),
    .rd_ready       (lane0_rd_ready),
    .rd_pixels      (lane0_rd_pixels),
    .rd_last        (lane0_rd_last),
    .rd_error       (lane0_rd_error),
    .mw_enable      (mw_enable),
    .mw_frame_error (mw_frame_error[0]),
    .mw_req_valid   (mw_req_valid[0]),
    .mw_req_tile    (mw_req_tile[0]),
    .mw_req_stream  (mw_req_stream[0]),
    .mw_req_sectors (mw_req_sectors[0]),
    .mw_req_error   (mw_req_error[0]),
    .mw_rsp_valid   (mw_rsp_valid[0]),
    .mw_rsp_mode    (mw_rsp_mode[0]),
    .mw_rsp_step    (mw_rsp_step[0]),
    .mw_rsp_sectors (mw_rsp_sectors[0]),
    .mr_req_valid   (mr_req_valid[0]),
    .mr_req_tile    (mr_req_tile[0]),
    .mr_req_stream  (mr_req_stream[0]),
    .mr_rsp_valid   (mr_rsp_valid[0]),
    .mr_rsp_mode    (mr_rsp_mode[0]),
    .mr_rsp_sectors (mr_rsp_sectors[0]),
    .sw_aw_valid    (sw_aw_valid[0]),
    .sw_aw_tile     (sw_aw_tile[0]),
    .sw_aw_len      (sw_aw_len[0]),
    .sw_aw_credit   (sw_aw_credit[0]),
    .sw_slot        (slot[0]),
    .sw_wvalid      (sender_wvalid[0]),
    .sw_wdata       (sender_wdata[0]),
    .sw_b_valid     (sw_b_valid[0]),
    .sr_ar_valid    (sr_ar_valid[0]),
    .sr_ar_tile     (sr_ar_tile[0]),
    .sr_ar_len      (sr_ar_len[0]),
    .sr_ar_credit   (sr_ar_credit[0]),
    .sr_r_valid     (receiver_valid[0]),
    .sr_r_data      (bcast_data[0]),
    .sr_r_last      (bcast_last[0]),
    .sr_r_resp      (bcast_resp[0])
  );

  rfc_lane u_lane1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[1*LANE_CHAINS +: LANE_CHAINS]),
    .wr_valid       (lane1_wr_valid),
    .wr_ready       (lane1_wr_ready),
    .wr_pixels      (lane1_wr_pixels),
    .wr_last        (lane1_wr_last),
    .wr_addr        (lane1_wr_addr),
    .wr_stream      (lane1_wr_stream),
    .wr_done        (lane1_wr_done),
    .rd_req_valid   (lane1_rd_req_valid),
    .rd_req_ready   (lane1_rd_req_ready),
    .rd_req_addr    (lane1_rd_req_addr),
    .rd_req_stream  (lane1_rd_req_stream),
    .rd_valid       (lane1_rd_valid),
    .rd_ready       (lane1_rd_ready),
    .rd_pixels      (lane1_rd_pixels),
    .rd_last        (lane1_rd_last),
    .rd_error       (lane1_rd_error),
    .mw_enable      (mw_enable),
    .mw_frame_error (mw_frame_error[1]),
    .mw_req_valid   (mw_req_valid[1]),
    .mw_req_tile    (mw_req_tile[1]),
    .mw_req_stream  (mw_req_stream[1]),
    .mw_req_sectors (mw_req_sectors[1]),
    .mw_req_error   (mw_req_error[1]),
    .mw_rsp_valid   (mw_rsp_valid[1]),
    .mw_rsp_mode    (mw_rsp_mode[1]),
    .mw_rsp_step    (mw_rsp_step[1]),
    .mw_rsp_sectors (mw_rsp_sectors[1]),
    .mr_req_valid   (mr_req_valid[1]),
    .mr_req_tile    (mr_req_tile[1]),
    .mr_req_stream  (mr_req_stream[1]),
    .mr_rsp_valid   (mr_rsp_valid[1]),
    .mr_rsp_mode    (mr_rsp_mode[1]),
    .mr_rsp_sectors (mr_rsp_sectors[1]),
    .sw_aw_valid    (sw_aw_valid[1]),
    .sw_aw_tile     (sw_aw_tile[1]),
    .sw_aw_len      (sw_aw_len[1]),
    .sw_aw_credit   (sw_aw_credit[1]),
    .sw_slot        (slot[1]),
    .sw_wvalid      (sender_wvalid[1]),
    .sw_wdata       (sender_wdata[1]),
    .sw_b_valid     (sw_b_valid[1]),
    .sr_ar_valid    (sr_ar_valid[1]),
    .sr_ar_tile     (sr_ar_tile[1]),
    .sr_ar_len      (sr_ar_len[1]),
    .sr_ar_credit   (sr_ar_credit[1]),
    .sr_r_valid     (receiver_valid[1]),
    .sr_r_data      (bcast_data[1]),
    .sr_r_last      (bcast_last[1]),
    .sr_r_resp      (bcast_resp[1])
  );

  rfc_lane u_lane2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[2*LANE_CHAINS +: LANE_CHAINS]),
    .wr_valid       (lane2_wr_valid),
    .wr_ready       (lane2_wr_ready),
    .wr_pixels      (lane2_wr_pixels),
    .wr_last        (lane2_wr_last),
    .wr_addr        (lane2_wr_addr),
    .wr_stream      (lane2_wr_stream),
    .wr_done        (lane2_wr_done),
    .rd_req_valid   (lane2_rd_req_valid),
    .rd_req_ready   (lane2_rd_req_ready),
    .rd_req_addr    (lane2_rd_req_addr),
    .rd_req_stream  (lane2_rd_req_stream),
    .rd_valid       (lane2_rd_valid),
    .rd_ready       (lane2_rd_ready),
    .rd_pixels      (lane2_rd_pixels),
    .rd_last        (lane2_rd_last),
    .rd_error       (lane2_rd_error),
    .mw_enable      (mw_enable),
    .mw_frame_error (mw_frame_error[2]),
    .mw_req_valid   (mw_req_valid[2]),
    .mw_req_tile    (mw_req_tile[2]),
    .mw_req_stream  (mw_req_stream[2]),
    .mw_req_sectors (mw_req_sectors[2]),
    .mw_req_error   (mw_req_error[2]),
    .mw_rsp_valid   (mw_rsp_valid[2]),
    .mw_rsp_mode    (mw_rsp_mode[2]),
    .mw_rsp_step    (mw_rsp_step[2]),
    .mw_rsp_sectors (mw_rsp_sectors[2]),
    .mr_req_valid   (mr_req_valid[2]),
    .mr_req_tile    (mr_req_tile[2]),
    .mr_req_stream  (mr_req_stream[2]),
    .mr_rsp_valid   (mr_rsp_valid[2]),
    .mr_rsp_mode    (mr_rsp_mode[2]),
    .mr_rsp_sectors (mr_rsp_sectors[2]),
    .sw_aw_valid    (sw_aw_valid[2]),
    .sw_aw_tile     (sw_aw_tile[2]),
    .sw_aw_len      (sw_aw_len[2]),
    .sw_aw_credit   (sw_aw_credit[2]),
    .sw_slot        (slot[3]),
    .sw_wvalid      (sender_wvalid[3]),
    .sw_wdata       (sender_wdata[3]),
    .sw_b_valid     (sw_b_valid[2]),
    .sr_ar_valid    (sr_ar_valid[2]),
    .sr_ar_tile     (sr_ar_tile[2]),
    .sr_ar_len      (sr_ar_len[2]),
    .sr_ar_credit   (sr_ar_credit[2]),
    .sr_r_valid     (receiver_valid[3]),
    .sr_r_data      (bcast_data[3]),
    .sr_r_last      (bcast_last[3]),
    .sr_r_resp      (bcast_resp[3])
  );

  rfc_lane u_lane3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[3*LANE_CHAINS +: LANE_CHAINS]),
    .wr_valid       (lane3_wr_valid),
    .wr_ready       (lane3_wr_ready),
    .wr_pixels      (lane3_wr_pixels),
    .wr_last        (lane3_wr_last),
    .wr_addr        (lane3_wr_addr),
    .wr_stream      (lane3_wr_stream),
    .wr_done        (lane3_wr_done),
    .rd_req_valid   (lane3_rd_req_valid),
    .rd_req_ready   (lane3_rd_req_ready),
    .rd_req_addr    (lane3_rd_req_addr),
    .rd_req_stream  (lane3_rd_req_stream),
    .rd_valid       (lane3_rd_valid),
    .rd_ready       (lane3_rd_ready),
    .rd_pixels      (lane3_rd_pixels),
    .rd_last        (lane3_rd_last),
    .rd_error       (lane3_rd_error),
    .mw_enable      (mw_enable),
    .mw_frame_error (mw_frame_error[3]),
    .mw_req_valid   (mw_req_valid[3]),
    .mw_req_tile    (mw_req_tile[3]),
    .mw_req_stream  (mw_req_stream[3]),
    .mw_req_sectors (mw_req_sectors[3]),
    .mw_req_error   (mw_req_error[3]),
    .mw_rsp_valid   (mw_rsp_valid[3]),
    .mw_rsp_mode    (mw_rsp_mode[3]),
    .mw_rsp_step    (mw_rsp_step[3]),
    .mw_rsp_sectors (mw_rsp_sectors[3]),
    .mr_req_valid   (mr_req_valid[3]),
    .mr_req_tile    (mr_req_tile[3]),
    .mr_req_stream  (mr_req_stream[3]),
    .mr_rsp_valid   (mr_rsp_valid[3]),
    .mr_rsp_mode    (mr_rsp_mode[3]),
    .mr_rsp_sectors (mr_rsp_sectors[3]),
    .sw_aw_valid    (sw_aw_valid[3]),
    .sw_aw_tile     (sw_aw_tile[3]),
    .sw_aw_len      (sw_aw_len[3]),
    .sw_aw_credit   (sw_aw_credit[3]),
    .sw_slot        (slot[4]),
    .sw_wvalid      (sender_wvalid[4]),
    .sw_wdata       (sender_wdata[4]),
    .sw_b_valid     (sw_b_valid[3]),
    .sr_ar_valid    (sr_ar_valid[3]),
    .sr_ar_tile     (sr_ar_tile[3]),
    .sr_ar_len      (sr_ar_len[3]),
    .sr_ar_credit   (sr_ar_credit[3]),
    .sr_r_valid     (receiver_valid[4]),
    .sr_r_data      (bcast_data[4]),
    .sr_r_last      (bcast_last[4]),
    .sr_r_resp      (bcast_resp[4])
  );

  // ---------------------------------------------------------------- RATE PARTITION

  rfc_rate u_rate (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[4*LANE_CHAINS +: RATE_CHAINS]),
    .scan_out        (scan_out[4*LANE_CHAINS +: RATE_CHAINS]),    .mw0_req_valid   (mw_req_valid[0]),
    .mw0_req_tile    (mw_req_tile[0]),
    .mw0_req_stream  (mw_req_stream[0]),
    .mw0_req_sectors (mw_req_sectors[0]),
    .mw0_req_error   (mw_req_error[0]),
    .mw0_rsp_valid   (mw_rsp_valid[0]),
    .mw0_rsp_mode    (mw_rsp_mode[0]),
    .mw0_rsp_step    (mw_rsp_step[0]),
    .mw0_rsp_sectors (mw_rsp_sectors[0]),    .mw1_req_valid   (mw_req_valid[1]),
    .mw1_req_tile    (mw_req_tile[1]),
    .mw1_req_stream  (mw_req_stream[1]),
    .mw1_req_sectors (mw_req_sectors[1]),
    .mw1_req_error   (mw_req_error[1]),
    .mw1_rsp_valid   (mw_rsp_valid[1]),
    .mw1_rsp_mode    (mw_rsp_mode[1]),
    .mw1_rsp_step    (mw_rsp_step[1]),
    .mw1_rsp_sectors (mw_rsp_sectors[1]),    .mw2_req_valid   (mw_req_valid[2]),
    .mw2_req_tile    (mw_req_tile[2]),
    .mw2_req_stream  (mw_req_stream[2]),
    .mw2_req_sectors (mw_req_sectors[2]),
    .mw2_req_error   (mw_req_error[2]),
    .mw2_rsp_valid   (mw_rsp_valid[2]),
    .mw2_rsp_mode    (mw_rsp_mode[2]),
    .mw2_rsp_step    (mw_rsp_step[2]),
    .mw2_rsp_sectors (mw_rsp_sectors[2]),    .mw3_req_valid   (mw_req_valid[3]),
    .mw3_req_tile    (mw_req_tile[3]),
    .mw3_req_stream  (mw_req_stream[3]),
    .mw3_req_sectors (mw_req_sectors[3]),
    .mw3_req_error   (mw_req_error[3]),
    .mw3_rsp_valid   (mw_rsp_valid[3]),
    .mw3_rsp_mode    (mw_rsp_mode[3]),
    .mw3_rsp_step    (mw_rsp_step[3]),
    .mw3_rsp_sectors (mw_rsp_sectors[3]),    .mr0_req_valid   (mr_req_valid[0]),
    .mr0_req_tile    (mr_req_tile[0]),
    .mr0_req_stream  (mr_req_stream[0]),
    .mr0_rsp_valid   (mr_rsp_valid[0]),
    .mr0_rsp_mode    (mr_rsp_mode[0]),
    .mr0_rsp_sectors (mr_rsp_sectors[0]),    .mr1_req_valid   (mr_req_valid[1]),
    .mr1_req_tile    (mr_req_tile[1]),
    .mr1_req_stream  (mr_req_stream[1]),
    .mr1_rsp_valid   (mr_rsp_valid[1]),
    .mr1_rsp_mode    (mr_rsp_mode[1]),
    .mr1_rsp_sectors (mr_rsp_sectors[1]),    .mr2_req_valid   (mr_req_valid[2]),
    .mr2_req_tile    (mr_req_tile[2]),
    .mr2_req_stream  (mr_req_stream[2]),
    .mr2_rsp_valid   (mr_rsp_valid[2]),
    .mr2_rsp_mode    (mr_rsp_mode[2]),
    .mr2_rsp_sectors (mr_rsp_sectors[2]),    .mr3_req_valid   (mr_req_valid[3]),
    .mr3_req_tile    (mr_req_tile[3]),
    .mr3_req_stream  (mr_req_stream[3]),
    .mr3_rsp_valid   (mr_rsp_valid[3]),
    .mr3_rsp_mode    (mr_rsp_mode[3]),
    .mr3_rsp_sectors (mr_rsp_sectors[3]),    .mem_aw_valid    (mem_aw_valid),
    .mem_aw_line     (mem_aw_line),
    .mem_aw_credit   (mem_aw_credit),
    .mem_slot        (slot[POSITION_RATE]),
    .mem_wvalid      (sender_wvalid[POSITION_RATE]),
    .mem_wdata       (sender_wdata[POSITION_RATE]),
    .mem_b_valid     (mem_b_valid),
    .mem_ar_valid    (mem_ar_valid),
    .mem_ar_line     (mem_ar_line),
    .mem_ar_credit   (mem_ar_credit),
    .mem_r_valid     (receiver_valid[POSITION_RATE]),
    .mem_r_data      (bcast_data[POSITION_RATE]),
    .mem_r_last      (bcast_last[POSITION_RATE]),
    .mem_r_resp      (bcast_resp[POSITION_RATE]),
    .press_wbeat     (press_wbeat),
    .press_cong      (press_cong),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_ready       (reg_ready)
  );

  // ---------------------------------------------------------------- CORRIDOR

  // BUS STAGES
  // Tokens run west to lane0, turn, and run east a stage a cycle. A sender's
  // slot pulse leaves its stage together with the token, so that its sector,
  // four cycles later, lands in the stage just as the slot passes.
  for (genvar position = 0; position < POSITIONS; position++) begin : g_stage
    rfc_top_stage #(
      .OWNER    (owner_at(position)),
      .WEST_END (position == 0)
    ) u_stage (
      .clk             (clk),
      .rst_n           (position_rst_n[position]),
      .token_west_in   (token_west[position+1]),
      .token_west_out  (token_west[position]),
      .token_east_in   (position == 0 ? 5'd0 : token_east[position == 0 ? 0 : position-1]),
      .token_east_out  (token_east[position]),
      .slot            (slot[position]),
      .merge_in        (position == 0 ? '0 : merge[position == 0 ? 0 : position-1]),
      .merge_out       (merge[position]),
      .sender_wvalid   (sender_wvalid[position]),
      .sender_wdata    (sender_wdata[position]),
      .bcast_valid_in  (bcast_valid[position+1]),
      .bcast_id_in     (bcast_id[position+1]),
      .bcast_data_in   (bcast_data[position+1]),
      .bcast_last_in   (bcast_last[position+1]),
      .bcast_resp_in   (bcast_resp[position+1]),
      .bcast_valid_out (bcast_valid[position]),
      .bcast_id_out    (bcast_id[position]),
      .bcast_data_out  (bcast_data[position]),
      .bcast_last_out  (bcast_last[position]),
      .bcast_resp_out  (bcast_resp[position]),
      .receiver_valid  (receiver_valid[position])
    );
  end

  // REQUEST AND RETURN LINKS
  // One flop at each position between a partition and the east end, each reset from its own position.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_link
    localparam int DEPTH = POSITIONS - lane_position(lane);

    logic [DEPTH-1:0] request_rst_n;
    logic [DEPTH-1:0] return_rst_n;

    for (genvar stage = 0; stage < DEPTH; stage++) begin : g_reset
      assign request_rst_n[stage] = position_rst_n[lane_position(lane)+stage];
      assign return_rst_n[stage] = position_rst_n[POSITIONS-1-stage];
    end

    rfc_top_delay #(
      .WIDTH (2),
      .DEPTH (DEPTH)
    ) u_request_valid (
      .clk   (clk),
      .rst_n (request_rst_n),
      .in    ({sw_aw_valid[lane], sr_ar_valid[lane]}),
      .out   ({east_aw_valid[lane], east_ar_valid[lane]})
    );

    rfc_top_delay #(
      .WIDTH (REQUEST_BITS),
      .DEPTH (DEPTH),
      .RESET (1'b0)
    ) u_request_data (
      .clk   (clk),
      .rst_n (request_rst_n),
      .in    ({sw_aw_tile[lane], sw_aw_len[lane], sr_ar_tile[lane], sr_ar_len[lane]}),
      .out   ({east_aw_tile[lane], east_aw_len[lane], east_ar_tile[lane], east_ar_len[lane]})
    );

    rfc_top_delay #(
      .WIDTH (3),
      .DEPTH (DEPTH)
    ) u_return (
      .clk   (clk),
      .rst_n (return_rst_n),
      .in    ({east_aw_credit[lane], east_ar_credit[lane], east_b_valid[lane]}),
      .out   ({sw_aw_credit[lane], sr_ar_credit[lane], sw_b_valid[lane]})
    );
  end

  logic [POSITIONS-POSITION_RATE-1:0] mem_request_rst_n;
  logic [POSITIONS-POSITION_RATE-1:0] mem_return_rst_n;

  for (genvar stage = 0; stage < POSITIONS - POSITION_RATE; stage++) begin : g_mem_reset
    assign mem_request_rst_n[stage] = position_rst_n[POSITION_RATE+stage];
    assign mem_return_rst_n[stage] = position_rst_n[POSITIONS-1-stage];
  end

  rfc_top_delay #(
    .WIDTH (2),
    .DEPTH (POSITIONS - POSITION_RATE)
  ) u_mem_request_valid (
    .clk   (clk),
    .rst_n (mem_request_rst_n),
    .in    ({mem_aw_valid, mem_ar_valid}),
    .out   ({east_mem_aw_valid, east_mem_ar_valid})
  );

  rfc_top_delay #(
    .WIDTH (2 * LINE_ADDR_BITS),
    .DEPTH (POSITIONS - POSITION_RATE),
    .RESET (1'b0)
  ) u_mem_request_data (
    .clk   (clk),
    .rst_n (mem_request_rst_n),
    .in    ({mem_aw_line, mem_ar_line}),
    .out   ({east_mem_aw_line, east_mem_ar_line})
  );

  rfc_top_delay #(
    .WIDTH (3),
    .DEPTH (POSITIONS - POSITION_RATE)
  ) u_mem_return (
    .clk   (clk),
    .rst_n (mem_return_rst_n),
    .in    ({east_aw_credit[4], east_ar_credit[4], east_b_valid[4]}),
    .out   ({mem_aw_credit, mem_ar_credit, mem_b_valid})
  );

  // The W beats and the congestion level run to the rate partition with one flop at each position, like the
  // other rate links.
  rfc_top_delay #(
    .WIDTH (9),
    .DEPTH (POSITIONS - POSITION_RATE)
  ) u_press (
    .clk   (clk),
    .rst_n (mem_return_rst_n),
    .in    ({east_press_wbeat, east_press_cong}),
    .out   ({press_wbeat, press_cong})
  );

  // EAST END
  rfc_top_axi u_axi (
    .clk           (clk),
    .rst_n         (position_rst_n[POSITIONS]),
    .port_rst_n    (axi_rst_n),
    .scan_en       (scan_en),
    .lane_aw_valid (east_aw_valid),
    .lane_aw_tile  (east_aw_tile),
    .lane_aw_len   (east_aw_len),
    .lane_ar_valid (east_ar_valid),
    .lane_ar_tile  (east_ar_tile),
    .lane_ar_len   (east_ar_len),
    .mem_aw_valid  (east_mem_aw_valid),
    .mem_aw_line   (east_mem_aw_line),
    .mem_ar_valid  (east_mem_ar_valid),
    .mem_ar_line   (east_mem_ar_line),
    .aw_credit     (east_aw_credit),
    .ar_credit     (east_ar_credit),
    .b_valid       (east_b_valid),
    .token_out     (token_west[POSITIONS]),
    .token_in      (token_east[POSITIONS-1]),
    .merge_in      (merge[POSITIONS-1]),
    .bcast_valid   (bcast_valid[POSITIONS]),
    .bcast_id      (bcast_id[POSITIONS]),
    .bcast_data    (bcast_data[POSITIONS]),
    .bcast_last    (bcast_last[POSITIONS]),
    .bcast_resp    (bcast_resp[POSITIONS]),
    .cong_level    (cong_level),
    .press_wbeat   (east_press_wbeat),
    .press_cong    (east_press_cong),
    .b_error       (b_error),
    .r_error       (r_error),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast)
  );

  // FIXED AXI FIELDS
  // 32-byte beats, incrementing bursts, normal non-cacheable bufferable.
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;
  assign axi_awqos = 4'd0;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;
  assign axi_arqos = 4'd0;

  // ---------------------------------------------------------------- REGISTERS

  rfc_top_regs u_regs (
    .clk            (clk),
    .rst_n          (regs_rst_n),
    .bridge_request (bridge_request),
    .bridge_addr    (bridge_addr),
    .bridge_write   (bridge_write),
    .bridge_wdata   (bridge_wdata),
    .bridge_ack     (bridge_ack),
    .bridge_rdata   (bridge_rdata),
    .bridge_error   (bridge_error),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_ready      (reg_ready),
    .mw_enable      (mw_enable),
    .frame_error    (mw_frame_error),
    .b_error        (b_error),
    .r_error        (r_error)
  );

  rfc_top_apb u_apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .bridge_request (bridge_request),
    .bridge_addr    (bridge_addr),
    .bridge_write   (bridge_write),
    .bridge_wdata   (bridge_wdata),
    .bridge_ack     (bridge_ack),
    .bridge_rdata   (bridge_rdata),
    .bridge_error   (bridge_error),
    .sensor_en      (sensor_en),
    .sensor_chan    (sensor_chan),
    .sensor_code    (sensor_code),
    .sensor_valid   (sensor_valid)
  );

  // ---------------------------------------------------------------- SENSOR

  rfc_tsensor u_tsensor (
    .clk   (pclk),
    .en    (sensor_en),
    .chan  (sensor_chan),
    .code  (sensor_code),
    .valid (sensor_valid)
  );

  // ---------------------------------------------------------------- SCAN

  // The top's chains are stitched after synthesis, so their outputs stay low here.
  assign scan_out[SCAN_CHAINS-1:4*LANE_CHAINS+RATE_CHAINS] = '0;

  // UNUSED INPUTS
  // The top's scan inputs wait for stitching. The APB slave starts a transfer
  // on psel in either phase and raises pready only in an access phase, so it
  // needs no penable.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:0] top_scan_in;
  logic                  access_phase;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[SCAN_CHAINS-1:4*LANE_CHAINS+RATE_CHAINS];
  assign access_phase = apb_penable;

  // ---------------------------------------------------------------- CHECKS

  for (genvar lane = 0; lane < 4; lane++) begin : g_check
    rfc_top_link_check u_link_check (
      .clk            (clk),
      .rst_n          (position_rst_n[lane_position(lane)]),
      .mw_req_valid   (mw_req_valid[lane]),
      .mw_req_sectors (mw_req_sectors[lane]),
      .mw_rsp_valid   (mw_rsp_valid[lane]),
      .mw_rsp_mode    (mw_rsp_mode[lane]),
      .mw_rsp_step    (mw_rsp_step[lane]),
      .mw_rsp_sectors (mw_rsp_sectors[lane]),
      .mr_req_valid   (mr_req_valid[lane]),
      .mr_rsp_valid   (mr_rsp_valid[lane])
    );
  end

endmodule
