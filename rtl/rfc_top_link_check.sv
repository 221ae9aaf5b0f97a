// Checks that a lane's metadata links answer in order and within their credits.
module rfc_top_link_check
  import rfc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     mw_req_valid,
  input  logic [2*CANDIDATES-1:0]  mw_req_sectors,
  input  logic                     mw_rsp_valid,
  input  logic [1:0]               mw_rsp_mode,
  input  logic [STEP_BITS-1:0]     mw_rsp_step,
  input  logic [1:0]               mw_rsp_sectors,
  input  logic                     mr_req_valid,
  input  logic                     mr_rsp_valid
);

  localparam int COUNT_BITS = $clog2(META_CREDITS + 1);

  logic [META_CREDITS-1:0][2*CANDIDATES-1:0] pending;
  logic [2:0]               write_index;
  logic [2:0]               read_index;
  logic [COUNT_BITS-1:0]    mw_outstanding;
  logic [COUNT_BITS-1:0]    mr_outstanding;
  logic [2*CANDIDATES-1:0]  oldest;
  logic [1:0]               expected;
  logic [1:0]               expected_clamped;

  // OUTSTANDING REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      mw_outstanding <= '0;
      mr_outstanding <= '0;
    end else begin
      if (mw_req_valid) begin
        pending[write_index] <= mw_req_sectors;
        write_index <= write_index + 3'd1;
      end
      if (mw_rsp_valid) begin
        read_index <= read_index + 3'd1;
      end
      mw_outstanding <= mw_outstanding + COUNT_BITS'(mw_req_valid) - COUNT_BITS'(mw_rsp_valid);
      mr_outstanding <= mr_outstanding + COUNT_BITS'(mr_req_valid) - COUNT_BITS'(mr_rsp_valid);
    end
  end

  // ANSWER MATCHES THE OLDEST REQUEST
  // The chosen candidate's sector count must come back; a fixed-ratio answer
  // at step index 4 may be the clamped candidate.
  assign oldest = pending[read_index];
  always_comb begin
    expected = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (mw_rsp_step == 3'(candidate)) begin
        expected = oldest[2*candidate +: 2];
      end
    end
  end

  assign expected_clamped = oldest[2*CAND_CLAMPED +: 2];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!mw_rsp_valid || mw_outstanding != '0);
      assert (!mr_rsp_valid || mr_outstanding != '0);
      assert (!mw_req_valid || mw_rsp_valid || mw_outstanding != COUNT_BITS'(META_CREDITS));
      assert (!mr_req_valid || mr_rsp_valid || mr_outstanding != COUNT_BITS'(META_CREDITS));
      assert (!mw_rsp_valid || mw_rsp_step < 3'(CANDIDATES));
      assert (!mw_rsp_valid || mw_rsp_sectors == expected
              || (mw_rsp_mode == MODE_FIXED && mw_rsp_sectors == expected_clamped));
    end
  end

endmodule
