// Four-state reset check of the whole compressor at its pins.
`timescale 1ps / 1ps

module gauze_rfc_xcheck_tb;

  import rfc_pkg::*;
  import xcheck_pkg::*;

  // CLOCKS, RESETS AND TEST
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #357 clk = ~clk;
  always #2000 pclk = ~pclk;

  // LANE 0
  logic                    lane0_wr_valid = 1'b0;
  logic                    lane0_wr_ready;
  logic [ROW_BITS-1:0]     lane0_wr_pixels = '0;
  logic                    lane0_wr_last = 1'b0;
  logic [ADDR_BITS-1:0]    lane0_wr_addr = '0;
  logic [STREAM_BITS-1:0]  lane0_wr_stream = '0;
  logic                    lane0_wr_done;
  logic                    lane0_rd_req_valid = 1'b0;
  logic                    lane0_rd_req_ready;
  logic [ADDR_BITS-1:0]    lane0_rd_req_addr = '0;
  logic [STREAM_BITS-1:0]  lane0_rd_req_stream = '0;
  logic                    lane0_rd_valid;
  logic                    lane0_rd_ready = 1'b0;
  logic [ROW_BITS-1:0]     lane0_rd_pixels;
  logic                    lane0_rd_last;
  logic                    lane0_rd_error;

  // LANE 1
  logic                    lane1_wr_valid = 1'b0;
  logic                    lane1_wr_ready;
  logic [ROW_BITS-1:0]     lane1_wr_pixels = '0;
  logic                    lane1_wr_last = 1'b0;
  logic [ADDR_BITS-1:0]    lane1_wr_addr = '0;
  logic [STREAM_BITS-1:0]  lane1_wr_stream = '0;
  logic                    lane1_wr_done;
  logic                    lane1_rd_req_valid = 1'b0;
  logic                    lane1_rd_req_ready;
  logic [ADDR_BITS-1:0]    lane1_rd_req_addr = '0;
  logic [STREAM_BITS-1:0]  lane1_rd_req_stream = '0;
  logic                    lane1_rd_valid;
  logic                    lane1_rd_ready = 1'b0;
  logic [ROW_BITS-1:0]     lane1_rd_pixels;
  logic                    lane1_rd_last;
  logic                    lane1_rd_error;

  // LANE 2
  logic                    lane2_wr_valid = 1'b0;
  logic                    lane2_wr_ready;
  logic [ROW_BITS-1:0]     lane2_wr_pixels = '0;
  logic                    lane2_wr_last = 1'b0;
  logic [ADDR_BITS-1:0]    lane2_wr_addr = '0;
  logic [STREAM_BITS-1:0]  lane2_wr_stream = '0;
  logic                    lane2_wr_done;
  logic                    lane2_rd_req_valid = 1'b0;
  logic                    lane2_rd_req_ready;
  logic [ADDR_BITS-1:0]    lane2_rd_req_addr = '0;
  logic [STREAM_BITS-1:0]  lane2_rd_req_stream = '0;
  logic                    lane2_rd_valid;
  logic                    lane2_rd_ready = 1'b0;
  logic [ROW_BITS-1:0]     lane2_rd_pixels;
  logic                    lane2_rd_last;
  logic                    lane2_rd_error;

  // LANE 3
  logic                    lane3_wr_valid = 1'b0;
  logic                    lane3_wr_ready;
  logic [ROW_BITS-1:0]     lane3_wr_pixels = '0;
  logic                    lane3_wr_last = 1'b0;
  logic [ADDR_BITS-1:0]    lane3_wr_addr = '0;
  logic [STREAM_BITS-1:0]  lane3_wr_stream = '0;
  logic                    lane3_wr_done;
  logic                    lane3_rd_req_valid = 1'b0;
  logic                    lane3_rd_req_ready;
  logic [ADDR_BITS-1:0]    lane3_rd_req_addr = '0;
  logic [STREAM_BITS-1:0]  lane3_rd_req_stream = '0;
  logic                    lane3_rd_valid;
  logic                    lane3_rd_ready = 1'b0;
  logic [ROW_BITS-1:0]     lane3_rd_pixels;
  logic                    lane3_rd_last;
  logic                    lane3_rd_error;

  // AXI4 MASTER
  logic                       axi_awvalid;
  logic                       axi_awready = 1'b0;
  logic [AXI_ID_BITS-1:0]     axi_awid;
  logic [ADDR_BITS-1:0]       axi_awaddr;
  logic [7:0]                 axi_awlen;
  logic [2:0]                 axi_awsize;
  logic [1:0]                 axi_awburst;
  logic                       axi_awlock;
  logic [3:0]                 axi_awcache;
  logic [2:0]                 axi_awprot;
  logic [3:0]                 axi_awqos;
  logic                       axi_wvalid;
  logic                       axi_wready = 1'b0;
  logic [AXI_DATA_BITS-1:0]   axi_wdata;
  logic [AXI_DATA_BITS/8-1:0] axi_wstrb;
  logic                       axi_wlast;
  logic                       axi_bvalid = 1'b0;
  logic                       axi_bready;
  logic [AXI_ID_BITS-1:0]     axi_bid = '0;
  logic [1:0]                 axi_bresp = '0;
  logic                       axi_arvalid;
  logic                       axi_arready = 1'b0;
  logic [AXI_ID_BITS-1:0]     axi_arid;
  logic [ADDR_BITS-1:0]       axi_araddr;
  logic [7:0]                 axi_arlen;
  logic [2:0]                 axi_arsize;
  logic [1:0]                 axi_arburst;
  logic                       axi_arlock;
  logic [3:0]                 axi_arcache;
  logic [2:0]                 axi_arprot;
  logic [3:0]                 axi_arqos;
  logic                       axi_rvalid = 1'b0;
  logic                       axi_rready;
  logic [AXI_ID_BITS-1:0]     axi_rid = '0;
  logic [AXI_DATA_BITS-1:0]   axi_rdata = '0;
  logic [1:0]                 axi_rresp = '0;
  logic                       axi_rlast = 1'b0;

  // MEMORY CONTROLLER AND APB
  logic [7:0]                 cong_level = '0;
  logic                       apb_psel = 1'b0;
  logic                       apb_penable = 1'b0;
  logic                       apb_pwrite = 1'b0;
  logic [11:0]                apb_paddr = '0;
  logic [31:0]                apb_pwdata = '0;
  logic [31:0]                apb_prdata;
  logic                       apb_pready;
  logic                       apb_pslverr;

  gauze_rfc dut (.*);

  // MEMORY PROBES
  bind fakeregfile_64x64 xcheck_memory_probe #(.WORDS(64), .BITS(64)) u_xcheck_probe (.words(mem));
  bind fakeram_256x128 xcheck_memory_probe #(.WORDS(256), .BITS(128)) u_xcheck_probe (.words(mem));
  bind fakeram7_256x32 xcheck_memory_probe #(.WORDS(256), .BITS(32)) u_xcheck_probe (.words(mem));

  // CONTROL OUTPUTS
  // scan_out is left out, because in a stitched netlist it shows the last flop of a chain, which may hold data.
  task automatic sample();
    check("lane0_wr_ready", lane0_wr_ready);
    check("lane0_wr_done", lane0_wr_done);
    check("lane0_rd_req_ready", lane0_rd_req_ready);
    check("lane0_rd_valid", lane0_rd_valid);
    check("lane0_rd_last", lane0_rd_last);
    check("lane0_rd_error", lane0_rd_error);
    check("lane1_wr_ready", lane1_wr_ready);
    check("lane1_wr_done", lane1_wr_done);
    check("lane1_rd_req_ready", lane1_rd_req_ready);
    check("lane1_rd_valid", lane1_rd_valid);
    check("lane1_rd_last", lane1_rd_last);
    check("lane1_rd_error", lane1_rd_error);
    check("lane2_wr_ready", lane2_wr_ready);
    check("lane2_wr_done", lane2_wr_done);
    check("lane2_rd_req_ready", lane2_rd_req_ready);
    check("lane2_rd_valid", lane2_rd_valid);
    check("lane2_rd_last", lane2_rd_last);
    check("lane2_rd_error", lane2_rd_error);
    check("lane3_wr_ready", lane3_wr_ready);
    check("lane3_wr_done", lane3_wr_done);
    check("lane3_rd_req_ready", lane3_rd_req_ready);
    check("lane3_rd_valid", lane3_rd_valid);
    check("lane3_rd_last", lane3_rd_last);
    check("lane3_rd_error", lane3_rd_error);
    check("axi_awvalid", axi_awvalid);
    check("axi_awlock", axi_awlock);
    check("axi_wvalid", axi_wvalid);
    check("axi_wlast", axi_wlast);
    check("axi_bready", axi_bready);
    check("axi_arvalid", axi_arvalid);
    check("axi_arlock", axi_arlock);
    check("axi_rready", axi_rready);
    check("apb_pready", apb_pready);
    check("apb_pslverr", apb_pslverr);
    next_sample();
  endtask

  // SEQUENCE
  initial begin
    #(RESET_NS * 1000);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (FIRST_CYCLE) @(posedge clk);
    repeat (WINDOW_CYCLES) begin
      @(negedge clk);
      sample();
    end
    report("gauze_rfc", 4 * 8 + 2 * BANKS);
    $finish;
  end

endmodule
