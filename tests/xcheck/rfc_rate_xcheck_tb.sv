// Four-state reset check of the rate partition at its ports.
`timescale 1ps / 1ps

module rfc_rate_xcheck_tb;

  import rfc_pkg::*;
  import xcheck_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [RATE_CHAINS-1:0] scan_in = '0;
  logic [RATE_CHAINS-1:0] scan_out;

  always #357 clk = ~clk;

  // WRITE AND READ LINKS
  logic                    mw0_req_valid = 1'b0;
  logic [TILE_BITS-1:0]    mw0_req_tile = '0;
  logic [STREAM_BITS-1:0]  mw0_req_stream = '0;
  logic [2*CANDIDATES-1:0] mw0_req_sectors = '0;
  logic [4*CANDIDATES-1:0] mw0_req_error = '0;
  logic                    mw0_rsp_valid;
  logic [1:0]              mw0_rsp_mode;
  logic [STEP_BITS-1:0]    mw0_rsp_step;
  logic [1:0]              mw0_rsp_sectors;
  logic                    mw1_req_valid = 1'b0;
  logic [TILE_BITS-1:0]    mw1_req_tile = '0;
  logic [STREAM_BITS-1:0]  mw1_req_stream = '0;
  logic [2*CANDIDATES-1:0] mw1_req_sectors = '0;
  logic [4*CANDIDATES-1:0] mw1_req_error = '0;
  logic                    mw1_rsp_valid;
  logic [1:0]              mw1_rsp_mode;
  logic [STEP_BITS-1:0]    mw1_rsp_step;
  logic [1:0]              mw1_rsp_sectors;
  logic                    mw2_req_valid = 1'b0;
  logic [TILE_BITS-1:0]    mw2_req_tile = '0;
  logic [STREAM_BITS-1:0]  mw2_req_stream = '0;
  logic [2*CANDIDATES-1:0] mw2_req_sectors = '0;
  logic [4*CANDIDATES-1:0] mw2_req_error = '0;
  logic                    mw2_rsp_valid;
  logic [1:0]              mw2_rsp_mode;
  logic [STEP_BITS-1:0]    mw2_rsp_step;
  logic [1:0]              mw2_rsp_sectors;
  logic                    mw3_req_valid = 1'b0;
  logic [TILE_BITS-1:0]    mw3_req_tile = '0;
  logic [STREAM_BITS-1:0]  mw3_req_stream = '0;
  logic [2*CANDIDATES-1:0] mw3_req_sectors = '0;
  logic [4*CANDIDATES-1:0] mw3_req_error = '0;
  logic                    mw3_rsp_valid;
  logic [1:0]              mw3_rsp_mode;
  logic [STEP_BITS-1:0]    mw3_rsp_step;
  logic [1:0]              mw3_rsp_sectors;

  logic                    mr0_req_valid = 1'b0;
  logic [TILE_BITS-1:0]    mr0_req_tile = '0;
  logic [STREAM_BITS-1:0]  mr0_req_stream = '0;
  logic                    mr0_rsp_valid;
  logic [1:0]              mr0_rsp_mode;
  logic [1:0]              mr0_rsp_sectors;
  logic                    mr1_req_valid = 1'b0;
  logic [TILE_BITS-1:0]    mr1_req_tile = '0;
  logic [STREAM_BITS-1:0]  mr1_req_stream = '0;
  logic                    mr1_rsp_valid;
  logic [1:0]              mr1_rsp_mode;
  logic [1:0]              mr1_rsp_sectors;
  logic                    mr2_req_valid = 1'b0;
  logic [TILE_BITS-1:0]    mr2_req_tile = '0;
  logic [STREAM_BITS-1:0]  mr2_req_stream = '0;
  logic                    mr2_rsp_valid;
  logic [1:0]              mr2_rsp_mode;
  logic [1:0]              mr2_rsp_sectors;
  logic                    mr3_req_valid = 1'b0;
  logic [TILE_BITS-1:0]    mr3_req_tile = '0;
  logic [STREAM_BITS-1:0]  mr3_req_stream = '0;
  logic                    mr3_rsp_valid;
  logic [1:0]              mr3_rsp_mode;
  logic [1:0]              mr3_rsp_sectors;

  // MEMORY PORT
  logic                    mem_aw_valid;
  logic [LINE_ADDR_BITS-1:0] mem_aw_line;
  logic                    mem_aw_credit = 1'b0;
  logic                    mem_slot = 1'b0;
  logic                    mem_wvalid;
  logic [SECTOR_BITS-1:0]  mem_wdata;
  logic                    mem_b_valid = 1'b0;
  logic                    mem_ar_valid;
  logic [LINE_ADDR_BITS-1:0] mem_ar_line;
  logic                    mem_ar_credit = 1'b0;
  logic                    mem_r_valid = 1'b0;
  logic [SECTOR_BITS-1:0]  mem_r_data = '0;
  logic                    mem_r_last = 1'b0;
  logic [1:0]              mem_r_resp = '0;

  // PRESSURE AND REGISTERS
  logic                    press_wbeat = 1'b0;
  logic [7:0]              press_cong = '0;
  logic                    reg_valid = 1'b0;
  logic                    reg_write = 1'b0;
  logic [5:0]              reg_addr = '0;
  logic [31:0]             reg_wdata = '0;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;
  logic                    reg_ready;

  rfc_rate dut (.*);

  // MEMORY PROBES
  bind fakeram_256x128 xcheck_memory_probe #(.WORDS(256), .BITS(128)) u_xcheck_probe (.words(mem));
  bind fakeram7_256x32 xcheck_memory_probe #(.WORDS(256), .BITS(32)) u_xcheck_probe (.words(mem));

  // CONTROL OUTPUTS
  // scan_out is left out, because in a stitched netlist it shows the last flop of a chain, which may hold data.
  task automatic sample();
    check("mw0_rsp_valid", mw0_rsp_valid);
    check("mw1_rsp_valid", mw1_rsp_valid);
    check("mw2_rsp_valid", mw2_rsp_valid);
    check("mw3_rsp_valid", mw3_rsp_valid);
    check("mr0_rsp_valid", mr0_rsp_valid);
    check("mr1_rsp_valid", mr1_rsp_valid);
    check("mr2_rsp_valid", mr2_rsp_valid);
    check("mr3_rsp_valid", mr3_rsp_valid);
    check("mem_aw_valid", mem_aw_valid);
    check("mem_wvalid", mem_wvalid);
    check("mem_ar_valid", mem_ar_valid);
    check("reg_ack", reg_ack);
    check("reg_ready", reg_ready);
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
    report("rfc_rate", 2 * BANKS);
    $finish;
  end

endmodule
