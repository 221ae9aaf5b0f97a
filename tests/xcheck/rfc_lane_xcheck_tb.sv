// Four-state reset check of the lane partition at its ports.
`timescale 1ps / 1ps

module rfc_lane_xcheck_tb;

  import rfc_pkg::*;
  import xcheck_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [LANE_CHAINS-1:0] scan_in = '0;
  logic [LANE_CHAINS-1:0] scan_out;

  always #357 clk = ~clk;

  // FABRIC
  logic                    wr_valid = 1'b0;
  logic                    wr_ready;
  logic [ROW_BITS-1:0]     wr_pixels = '0;
  logic                    wr_last = 1'b0;
  logic [ADDR_BITS-1:0]    wr_addr = '0;
  logic [STREAM_BITS-1:0]  wr_stream = '0;
  logic                    wr_done;
  logic                    rd_req_valid = 1'b0;
  logic                    rd_req_ready;
  logic [ADDR_BITS-1:0]    rd_req_addr = '0;
  logic [STREAM_BITS-1:0]  rd_req_stream = '0;
  logic                    rd_valid;
  logic                    rd_ready = 1'b0;
  logic [ROW_BITS-1:0]     rd_pixels;
  logic                    rd_last;
  logic                    rd_error;

  // METADATA LINKS
  logic                    mw_enable = 1'b0;
  logic                    mw_frame_error;
  logic                    mw_req_valid;
  logic [TILE_BITS-1:0]    mw_req_tile;
  logic [STREAM_BITS-1:0]  mw_req_stream;
  logic [2*CANDIDATES-1:0] mw_req_sectors;
  logic [4*CANDIDATES-1:0] mw_req_error;
  logic                    mw_rsp_valid = 1'b0;
  logic [1:0]              mw_rsp_mode = '0;
  logic [STEP_BITS-1:0]    mw_rsp_step = '0;
  logic [1:0]              mw_rsp_sectors = '0;
  logic                    mr_req_valid;
  logic [TILE_BITS-1:0]    mr_req_tile;
  logic [STREAM_BITS-1:0]  mr_req_stream;
  logic                    mr_rsp_valid = 1'b0;
  logic [1:0]              mr_rsp_mode = '0;
  logic [1:0]              mr_rsp_sectors = '0;

  // AXI LINKS AND CORRIDOR BUSES
  logic                    sw_aw_valid;
  logic [TILE_BITS-1:0]    sw_aw_tile;
  logic [1:0]              sw_aw_len;
  logic                    sw_aw_credit = 1'b0;
  logic                    sw_slot = 1'b0;
  logic                    sw_wvalid;
  logic [SECTOR_BITS-1:0]  sw_wdata;
  logic                    sw_b_valid = 1'b0;
  logic                    sr_ar_valid;
  logic [TILE_BITS-1:0]    sr_ar_tile;
  logic [1:0]              sr_ar_len;
  logic                    sr_ar_credit = 1'b0;
  logic                    sr_r_valid = 1'b0;
  logic [SECTOR_BITS-1:0]  sr_r_data = '0;
  logic                    sr_r_last = 1'b0;
  logic [1:0]              sr_r_resp = '0;

  rfc_lane dut (.*);

  // MEMORY PROBES
  bind fakeregfile_64x64 xcheck_memory_probe #(.WORDS(64), .BITS(64)) u_xcheck_probe (.words(mem));

  // CONTROL OUTPUTS
  // scan_out is left out, because in a stitched netlist it shows the last flop of a chain, which may hold data.
  task automatic sample();
    check("wr_ready", wr_ready);
    check("wr_done", wr_done);
    check("rd_req_ready", rd_req_ready);
    check("rd_valid", rd_valid);
    check("rd_last", rd_last);
    check("rd_error", rd_error);
    check("mw_frame_error", mw_frame_error);
    check("mw_req_valid", mw_req_valid);
    check("mr_req_valid", mr_req_valid);
    check("sw_aw_valid", sw_aw_valid);
    check("sw_wvalid", sw_wvalid);
    check("sr_ar_valid", sr_ar_valid);
    next_sample();
  endtask

  // SEQUENCE
  initial begin
    #(RESET_NS * 1000);
    rst_n = 1'b1;
    repeat (FIRST_CYCLE) @(posedge clk);
    repeat (WINDOW_CYCLES) begin
      @(negedge clk);
      sample();
    end
    report("rfc_lane", 8);
    $finish;
  end

endmodule
