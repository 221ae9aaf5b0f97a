// Rate partition: metadata cache, mode decision and pressure.
module rfc_rate
  import rfc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [RATE_CHAINS-1:0]   scan_in,
  output logic [RATE_CHAINS-1:0]   scan_out,

  // LANE 0 WRITE LOOKUPS
  input  logic                     mw0_req_valid,
  input  logic [TILE_BITS-1:0]     mw0_req_tile,
  input  logic [STREAM_BITS-1:0]   mw0_req_stream,
  input  logic [2*CANDIDATES-1:0]  mw0_req_sectors,
  input  logic [4*CANDIDATES-1:0]  mw0_req_error,
  output logic                     mw0_rsp_valid,
  output logic [1:0]               mw0_rsp_mode,
  output logic [STEP_BITS-1:0]     mw0_rsp_step,
  output logic [1:0]               mw0_rsp_sectors,

  // LANE 1 WRITE LOOKUPS
  input  logic                     mw1_req_valid,
  input  logic [TILE_BITS-1:0]     mw1_req_tile,
  input  logic [STREAM_BITS-1:0]   mw1_req_stream,
  input  logic [2*CANDIDATES-1:0]  mw1_req_sectors,
  input  logic [4*CANDIDATES-1:0]  mw1_req_error,
  output logic                     mw1_rsp_valid,
  output logic [1:0]               mw1_rsp_mode,
  output logic [STEP_BITS-1:0]     mw1_rsp_step,
  output logic [1:0]               mw1_rsp_sectors,

  // LANE 2 WRITE LOOKUPS
  input  logic                     mw2_req_valid,
  input  logic [TILE_BITS-1:0]     mw2_req_tile,
  input  logic [STREAM_BITS-1:0]   mw2_req_stream,
  input  logic [2*CANDIDATES-1:0]  mw2_req_sectors,
  input  logic [4*CANDIDATES-1:0]  mw2_req_error,
  output logic                     mw2_rsp_valid,
  output logic [1:0]               mw2_rsp_mode,
  output logic [STEP_BITS-1:0]     mw2_rsp_step,
  output logic [1:0]               mw2_rsp_sectors,

  // LANE 3 WRITE LOOKUPS
  input  logic                     mw3_req_valid,
  input  logic [TILE_BITS-1:0]     mw3_req_tile,
  input  logic [STREAM_BITS-1:0]   mw3_req_stream,
  input  logic [2*CANDIDATES-1:0]  mw3_req_sectors,
  input  logic [4*CANDIDATES-1:0]  mw3_req_error,
  output logic                     mw3_rsp_valid,
  output logic [1:0]               mw3_rsp_mode,
  output logic [STEP_BITS-1:0]     mw3_rsp_step,
  output logic [1:0]               mw3_rsp_sectors,

  // LANE 0 READ LOOKUPS
  input  logic                     mr0_req_valid,
  input  logic [TILE_BITS-1:0]     mr0_req_tile,
  input  logic [STREAM_BITS-1:0]   mr0_req_stream,
  output logic                     mr0_rsp_valid,
  output logic [1:0]               mr0_rsp_mode,
  output logic [1:0]               mr0_rsp_sectors,

  // LANE 1 READ LOOKUPS
  input  logic                     mr1_req_valid,
  input  logic [TILE_BITS-1:0]     mr1_req_tile,
  input  logic [STREAM_BITS-1:0]   mr1_req_stream,
  output logic                     mr1_rsp_valid,
  output logic [1:0]               mr1_rsp_mode,
  output logic [1:0]               mr1_rsp_sectors,

  // LANE 2 READ LOOKUPS
  input  logic                     mr2_req_valid,
  input  logic [TILE_BITS-1:0]     mr2_req_tile,
  input  logic [STREAM_BITS-1:0]   mr2_req_stream,
  output logic                     mr2_rsp_valid,
  output logic [1:0]               mr2_rsp_mode,
  output logic [1:0]               mr2_rsp_sectors,

  // LANE 3 READ LOOKUPS
  input  logic                     mr3_req_valid,
  input  logic [TILE_BITS-1:0]     mr3_req_tile,
  input  logic [STREAM_BITS-1:0]   mr3_req_stream,
  output logic                     mr3_rsp_valid,
  output logic [1:0]               mr3_rsp_mode,
  output logic [1:0]               mr3_rsp_sectors,

  // MEMORY PORT
  output logic                     mem_aw_valid,
  output logic [ADDR_BITS-1:0]     mem_aw_addr,
  input  logic                     mem_aw_credit,
  input  logic                     mem_slot,
  output logic                     mem_wvalid,
  output logic [SECTOR_BITS-1:0]   mem_wdata,
  input  logic                     mem_b_valid,
  output logic                     mem_ar_valid,
  output logic [ADDR_BITS-1:0]     mem_ar_addr,
  input  logic                     mem_ar_credit,
  input  logic                     mem_r_valid,
  input  logic [SECTOR_BITS-1:0]   mem_r_data,
  input  logic                     mem_r_last,
  input  logic [1:0]               mem_r_resp,

  // PRESSURE
  input  logic                     press_wbeat,
  input  logic [7:0]               press_cong,

  // REGISTERS
  input  logic                     reg_valid,
  input  logic                     reg_write,
  input  logic [5:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,
  output logic                     reg_ready
);

endmodule
