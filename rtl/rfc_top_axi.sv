// East end of the corridor: request queues, AXI arbiters, write beat buffer and response taps.
module rfc_top_axi
  import rfc_pkg::*;
#(
  parameter int W_DEPTH = 18                     // write beats granted and not yet on the W register
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // REQUEST LINKS
  input  logic [3:0]                    lane_aw_valid,
  input  logic [3:0][ADDR_BITS-1:0]     lane_aw_addr,
  input  logic [3:0][1:0]               lane_aw_len,
  input  logic [3:0]                    lane_ar_valid,
  input  logic [3:0][ADDR_BITS-1:0]     lane_ar_addr,
  input  logic [3:0][1:0]               lane_ar_len,
  input  logic                          mem_aw_valid,
  input  logic [ADDR_BITS-1:0]          mem_aw_addr,
  input  logic                          mem_ar_valid,
  input  logic [ADDR_BITS-1:0]          mem_ar_addr,

  // RETURN LINKS (bit 4 is the rate partition)
  output logic [4:0]                    aw_credit,
  output logic [4:0]                    ar_credit,
  output logic [4:0]                    b_valid,

  // CORRIDOR
  output logic [4:0]                    token_out,
  input  logic [4:0]                    token_in,
  input  logic [SECTOR_BITS-1:0]        merge_in,
  output logic                          bcast_valid,
  output logic [AXI_ID_BITS-1:0]        bcast_id,
  output logic [SECTOR_BITS-1:0]        bcast_data,
  output logic                          bcast_last,
  output logic [1:0]                    bcast_resp,

  // PRESSURE AND ERRORS
  input  logic [7:0]                    cong_level,
  output logic                          press_wbeat,
  output logic [7:0]                    press_cong,
  output logic                          b_error,
  output logic                          r_error,

  // AXI4 MASTER
  output logic                          axi_awvalid,
  input  logic                          axi_awready,
  output logic [AXI_ID_BITS-1:0]        axi_awid,
  output logic [ADDR_BITS-1:0]          axi_awaddr,
  output logic [7:0]                    axi_awlen,
  output logic                          axi_wvalid,
  input  logic                          axi_wready,
  output logic [AXI_DATA_BITS-1:0]      axi_wdata,
  output logic                          axi_wlast,
  input  logic                          axi_bvalid,
  output logic                          axi_bready,
  input  logic [AXI_ID_BITS-1:0]        axi_bid,
  input  logic [1:0]                    axi_bresp,
  output logic                          axi_arvalid,
  input  logic                          axi_arready,
  output logic [AXI_ID_BITS-1:0]        axi_arid,
  output logic [ADDR_BITS-1:0]          axi_araddr,
  output logic [7:0]                    axi_arlen,
  input  logic                          axi_rvalid,
  output logic                          axi_rready,
  input  logic [AXI_ID_BITS-1:0]        axi_rid,
  input  logic [AXI_DATA_BITS-1:0]      axi_rdata,
  input  logic [1:0]                    axi_rresp,
  input  logic                          axi_rlast
);

  localparam int REQUESTERS = 5;
  localparam int RESERVE_BITS = $clog2(W_DEPTH + 1);
  localparam int REQUEST_BITS = 3 + ADDR_BITS + 2;      // owner, address, beats minus one

  // The request vector is doubled so that the search after the last grant never wraps.
  function automatic logic [REQUESTERS-1:0] round_robin(
    input logic [REQUESTERS-1:0] request,
    input logic [2:0]            last
  );
    logic [2*REQUESTERS-1:0] doubled;
    logic [2*REQUESTERS-1:0] grant;
    logic                    found;
    doubled = {request, request};
    grant = '0;
    found = 1'b0;
    for (int position = 1; position < 2 * REQUESTERS; position++) begin
      if (!found && position > int'(last) && doubled[position]) begin
        grant[position] = 1'b1;
        found = 1'b1;
      end
    end
    return grant[REQUESTERS-1:0] | grant[2*REQUESTERS-1:REQUESTERS];
  endfunction

  function automatic logic [2:0] encode(input logic [REQUESTERS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      if (onehot[requester]) begin
        index = 3'(requester);
      end
    end
    return index;
  endfunction

  // ---------------------------------------------------------------- WRITE REQUESTS

  logic [REQUESTERS-1:0]                  aw_head_valid;
  logic [REQUESTERS-1:0][ADDR_BITS-1:0]   aw_head_addr;
  logic [REQUESTERS-1:0][1:0]             aw_head_len;
  logic [REQUESTERS-1:0]                  aw_grant;

  // AW QUEUES
  for (genvar lane = 0; lane < 4; lane++) begin : g_aw_queue
    rfc_top_fifo #(
      .WIDTH (ADDR_BITS + 2),
      .DEPTH (AW_CREDITS)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (lane_aw_valid[lane]),
      .push_data  ({lane_aw_len[lane], lane_aw_addr[lane]}),
      .pop        (aw_grant[lane]),
      .head_valid (aw_head_valid[lane]),
      .head_data  ({aw_head_len[lane], aw_head_addr[lane]})
    );
  end

  rfc_top_fifo #(
    .WIDTH (ADDR_BITS),
    .DEPTH (MEM_CREDITS)
  ) u_mem_aw_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (mem_aw_valid),
    .push_data  (mem_aw_addr),
    .pop        (aw_grant[4]),
    .head_valid (aw_head_valid[4]),
    .head_data  (aw_head_addr[4])
  );

  // Metadata lines are two beats.
  assign aw_head_len[4] = 2'd1;

  // AW ARBITER
  // A burst is granted only when the beat buffer has room for all its beats,
  // because the merge bus cannot stall once the slots are out.
  logic [RESERVE_BITS-1:0]  w_reserved;
  logic [1:0]               beats_left;
  logic [2:0]               issue_owner;
  logic [2:0]               aw_last_granted;
  logic                     aw_push_ready;
  logic [REQUESTERS-1:0]    aw_eligible;
  logic                     aw_grant_any;
  logic [2:0]               aw_owner;
  logic [1:0]               aw_len;
  logic [2:0]               aw_beats;

  for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_aw_room
    assign aw_eligible[requester] = aw_head_valid[requester]
        && w_reserved + RESERVE_BITS'(aw_head_len[requester]) < RESERVE_BITS'(W_DEPTH);
  end

  assign aw_grant = aw_push_ready && beats_left <= 2'd1 ? round_robin(aw_eligible, aw_last_granted) : '0;
  assign aw_grant_any = aw_grant != '0;
  assign aw_owner = encode(aw_grant);
  assign aw_len = aw_head_len[aw_owner];
  assign aw_beats = {1'b0, aw_len} + 3'd1;
  assign aw_credit = aw_grant;

  rfc_top_request_out #(
    .WIDTH (REQUEST_BITS)
  ) u_aw_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (aw_grant_any),
    .push_data  ({aw_owner, aw_head_addr[aw_owner], aw_len}),
    .push_ready (aw_push_ready),
    .out_valid  (axi_awvalid),
    .out_data   ({axi_awid[2:0], axi_awaddr, axi_awlen[1:0]}),
    .out_ready  (axi_awready)
  );

  assign axi_awid[3] = 1'b0;
  assign axi_awlen[7:2] = '0;

  // SLOT ISSUE
  // One token a beat, in grant order, which is also the AW order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= '0;
      issue_owner <= '0;
      aw_last_granted <= 3'd4;
      token_out <= '0;
    end else begin
      token_out <= {beats_left == 2'd1, issue_owner, beats_left != 2'd0};
      if (aw_grant_any) begin
        beats_left <= aw_beats[1:0];
        issue_owner <= aw_owner;
        aw_last_granted <= aw_owner;
      end else if (beats_left != 2'd0) begin
        beats_left <= beats_left - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------- WRITE BEATS

  localparam int TAG_STAGES = SLOT_LATENCY + 1;

  logic [TAG_STAGES-1:0][2:0] beat_tag;          // valid, last, metadata; the last one is aligned with merge_in
  logic               fifo_head_valid;
  logic [SECTOR_BITS+1:0] fifo_head;
  logic               w_pop;
  logic               w_valid;
  logic               w_meta;
  logic               w_fire;
  logic               aw_fire;
  logic [RESERVE_BITS-1:0] w_allowed;            // bursts whose AW is accepted and whose W is not all loaded

  // BEAT TAGS
  // The eastbound token leads its sector by the slot latency and the stage
  // flop, at every stage and so also here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_tag <= '0;
    end else begin
      beat_tag[0] <= {token_in[0], token_in[4], {1'b0, token_in[3:1]} == AXI_ID_META};
      for (int stage = 1; stage < TAG_STAGES; stage++) begin
        beat_tag[stage] <= beat_tag[stage-1];
      end
    end
  end

  // BEAT BUFFER
  rfc_top_fifo #(
    .WIDTH (SECTOR_BITS + 2),
    .DEPTH (W_DEPTH)
  ) u_beat_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (beat_tag[TAG_STAGES-1][2]),
    .push_data  ({beat_tag[TAG_STAGES-1][0], beat_tag[TAG_STAGES-1][1], merge_in}),
    .pop        (w_pop),
    .head_valid (fifo_head_valid),
    .head_data  (fifo_head)
  );

  // W REGISTER
  // A beat leaves only after the AW of its burst was accepted.
  assign aw_fire = axi_awvalid && axi_awready;
  assign w_fire = axi_wvalid && axi_wready;
  assign w_pop = (!w_valid || axi_wready) && fifo_head_valid && w_allowed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else if (w_pop) begin
      w_valid <= 1'b1;
    end else if (axi_wready) begin
      w_valid <= 1'b0;
    end
  end

  // wlast is reset so that no control output is unknown before the first beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wlast <= 1'b0;
    end else if (w_pop) begin
      axi_wlast <= fifo_head[SECTOR_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (w_pop) begin
      w_meta <= fifo_head[SECTOR_BITS+1];
      axi_wdata <= fifo_head[SECTOR_BITS-1:0];
    end
  end

  assign axi_wvalid = w_valid && rst_n;

  // RESERVATIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_reserved <= '0;
      w_allowed <= '0;
    end else begin
      w_reserved <= w_reserved + (aw_grant_any ? RESERVE_BITS'(aw_beats) : '0) - RESERVE_BITS'(w_pop);
      w_allowed <= w_allowed + RESERVE_BITS'(aw_fire) - RESERVE_BITS'(w_pop && fifo_head[SECTOR_BITS]);
    end
  end

  // PRESSURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      press_wbeat <= 1'b0;
    end else begin
      press_wbeat <= w_fire && !w_meta;
    end
  end

  always_ff @(posedge clk) begin
    press_cong <= cong_level;
  end

  // ---------------------------------------------------------------- READ REQUESTS

  logic [REQUESTERS-1:0]                  ar_head_valid;
  logic [REQUESTERS-1:0][ADDR_BITS-1:0]   ar_head_addr;
  logic [REQUESTERS-1:0][1:0]             ar_head_len;
  logic [REQUESTERS-1:0]                  ar_grant;
  logic [2:0]                             ar_last_granted;
  logic                                   ar_push_ready;
  logic [2:0]                             ar_owner;

  // AR QUEUES
  for (genvar lane = 0; lane < 4; lane++) begin : g_ar_queue
    rfc_top_fifo #(
      .WIDTH (ADDR_BITS + 2),
      .DEPTH (AR_CREDITS)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (lane_ar_valid[lane]),
      .push_data  ({lane_ar_len[lane], lane_ar_addr[lane]}),
      .pop        (ar_grant[lane]),
      .head_valid (ar_head_valid[lane]),
      .head_data  ({ar_head_len[lane], ar_head_addr[lane]})
    );
  end

  rfc_top_fifo #(
    .WIDTH (ADDR_BITS),
    .DEPTH (MEM_CREDITS)
  ) u_mem_ar_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (mem_ar_valid),
    .push_data  (mem_ar_addr),
    .pop        (ar_grant[4]),
    .head_valid (ar_head_valid[4]),
    .head_data  (ar_head_addr[4])
  );

  assign ar_head_len[4] = 2'd1;

  // AR ARBITER
  assign ar_grant = ar_push_ready ? round_robin(ar_head_valid, ar_last_granted) : '0;
  assign ar_owner = encode(ar_grant);
  assign ar_credit = ar_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_last_granted <= 3'd4;
    end else if (ar_grant != '0) begin
      ar_last_granted <= ar_owner;
    end
  end

  rfc_top_request_out #(
    .WIDTH (REQUEST_BITS)
  ) u_ar_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (ar_grant != '0),
    .push_data  ({ar_owner, ar_head_addr[ar_owner], ar_head_len[ar_owner]}),
    .push_ready (ar_push_ready),
    .out_valid  (axi_arvalid),
    .out_data   ({axi_arid[2:0], axi_araddr, axi_arlen[1:0]}),
    .out_ready  (axi_arready)
  );

  assign axi_arid[3] = 1'b0;
  assign axi_arlen[7:2] = '0;

  // ---------------------------------------------------------------- RESPONSES

  logic             ready;
  logic             b_port_ready;
  logic             r_port_ready;
  logic             b_taken;
  logic [1:0]       b_resp;
  logic [AXI_ID_BITS-1:0] b_id;

  // The lanes reserve read space before they ask, so B and R never stall.
  // Each port has its own flop so that the pin sees one gate after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      b_port_ready <= 1'b0;
      r_port_ready <= 1'b0;
    end else begin
      ready <= 1'b1;
      b_port_ready <= 1'b1;
      r_port_ready <= 1'b1;
    end
  end

  assign axi_bready = b_port_ready && rst_n;
  assign axi_rready = r_port_ready && rst_n;

  // B CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_taken <= 1'b0;
    end else begin
      b_taken <= axi_bvalid && ready;
    end
  end

  always_ff @(posedge clk) begin
    b_id <= axi_bid;
    b_resp <= axi_bresp;
  end

  for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_b_route
    assign b_valid[requester] = b_taken && b_id == AXI_ID_BITS'(requester);
  end

  // R CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= axi_rvalid && ready;
    end
  end

  always_ff @(posedge clk) begin
    bcast_id <= axi_rid;
    bcast_data <= axi_rdata;
    bcast_last <= axi_rlast;
    bcast_resp <= axi_rresp;
  end

  // ERROR RESPONSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_error <= 1'b0;
      r_error <= 1'b0;
    end else begin
      b_error <= b_taken && b_resp != 2'b00;
      r_error <= bcast_valid && bcast_resp != 2'b00;
    end
  end

endmodule
