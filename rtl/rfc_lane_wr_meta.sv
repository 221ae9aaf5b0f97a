// Metadata client that asks the rate partition to decide each staged tile.
module rfc_lane_wr_meta
  import rfc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              link_reset_n,    // gates the link handshakes

  // MEASURED TILE
  input  logic                              done,
  input  logic [TILE_BITS-1:0]              done_tile,
  input  logic [STREAM_BITS-1:0]            done_stream,
  input  logic [2*CANDIDATES-1:0]           done_sectors,
  input  logic [DRIFT_BITS*CANDIDATES-1:0]  done_errors,

  // LINK
  output logic                              mw_req_valid,
  output logic [TILE_BITS-1:0]              mw_req_tile,
  output logic [STREAM_BITS-1:0]            mw_req_stream,
  output logic [2*CANDIDATES-1:0]           mw_req_sectors,
  output logic [DRIFT_BITS*CANDIDATES-1:0]  mw_req_error,
  input  logic                              mw_rsp_valid,
  input  logic [1:0]                        mw_rsp_mode,
  input  logic [STEP_BITS-1:0]              mw_rsp_step,
  input  logic [1:0]                        mw_rsp_sectors,

  // OLDEST DECISION
  output logic                              decision_valid,
  output logic [1:0]                        decision_mode,
  output logic [STEP_BITS-1:0]              decision_step,
  output logic [1:0]                        decision_sectors,
  input  logic                              decision_pop
);

  localparam int QUEUE_INDEX_BITS = 3;
  localparam int DECISION_BITS = 2 + STEP_BITS + 2;
  localparam int COUNT_BITS = QUEUE_INDEX_BITS + 1;

  // REQUEST REGISTERS
  logic req_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= done;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      mw_req_tile <= done_tile;
      mw_req_stream <= done_stream;
      mw_req_sectors <= done_sectors;
      mw_req_error <= done_errors;
    end
  end

  assign mw_req_valid = req_valid_q & link_reset_n;

  // RESPONSE REGISTERS
  logic                     rsp_valid_q;
  logic [DECISION_BITS-1:0] rsp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= mw_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_q <= {mw_rsp_mode, mw_rsp_step, mw_rsp_sectors};
  end

  // DECISION QUEUE
  // The staging store has no more entries than the link has credits, and every
  // outstanding request or queued decision holds a staged tile, so neither the
  // credits nor this queue can run out. A decision that meets an empty queue
  // is offered at once.
  logic [DECISION_BITS-1:0]    queue_q [META_CREDITS];
  logic [QUEUE_INDEX_BITS-1:0] write_index_q;
  logic [QUEUE_INDEX_BITS-1:0] read_index_q;
  logic [COUNT_BITS-1:0]       count_q;
  logic [COUNT_BITS-1:0]       outstanding_q;
  logic                        queue_empty;
  logic                        push;
  logic                        take;

  assign queue_empty = count_q == '0;
  assign push = rsp_valid_q && !(queue_empty && decision_pop);
  assign take = decision_pop && !queue_empty;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[write_index_q] <= rsp_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q <= '0;
      count_q <= '0;
      outstanding_q <= '0;
    end else begin
      if (push) begin
        write_index_q <= write_index_q + 1'b1;
      end
      if (take) begin
        read_index_q <= read_index_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(take);
      outstanding_q <= outstanding_q + COUNT_BITS'(req_valid_q) - COUNT_BITS'(rsp_valid_q);
    end
  end

  assign decision_valid = !queue_empty || rsp_valid_q;
  assign {decision_mode, decision_step, decision_sectors} = queue_empty ? rsp_q : queue_q[read_index_q];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (req_valid_q) begin
        assert (outstanding_q < COUNT_BITS'(META_CREDITS));
      end
      if (rsp_valid_q) begin
        assert (outstanding_q != '0);
        assert (count_q < COUNT_BITS'(META_CREDITS));
        assert (rsp_q[2 +: STEP_BITS] <= STEP_BITS'(CAND_CLAMPED));
        assert (rsp_q[1:0] != 2'd0);
      end
      if (decision_pop) begin
        assert (decision_valid);
      end
    end
  end

endmodule
