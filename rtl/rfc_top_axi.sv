// East end of the corridor: request queues, AXI arbiters, write beat buffer and response taps.
module rfc_top_axi
  import rfc_pkg::*;
#(
  parameter int W_DEPTH = 18                     // write beats granted and not yet in the W register
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,   // reset AND of the handshake pins
  input  logic                          scan_en,

  // REQUEST LINKS
  input  logic [3:0]                    lane_aw_valid,
  input  logic [3:0][TILE_BITS-1:0]     lane_aw_tile,
  input  logic [3:0][1:0]               lane_aw_len,
  input  logic [3:0]                    lane_ar_valid,
  input  logic [3:0][TILE_BITS-1:0]     lane_ar_tile,
  input  logic [3:0][1:0]               lane_ar_len,
  input  logic                          mem_aw_valid,
  input  logic [LINE_ADDR_BITS-1:0]     mem_aw_line,
  input  logic                          mem_ar_valid,
  input  logic [LINE_ADDR_BITS-1:0]     mem_ar_line,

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
  output logic [AXI_DATA_BITS/8-1:0]    axi_wstrb,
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
  localparam int REQUEST_BITS = 3 + LINE_ADDR_BITS + 2; // owner, address in 64-byte units, beats minus one
  localparam int LOW_BITS = ADDR_BITS - LINE_ADDR_BITS;

  // ---------------------------------------------------------------- WRITE REQUESTS

  logic [REQUESTERS-1:0]                  aw_head_valid;
  logic [REQUESTERS-1:0][LINE_ADDR_BITS-1:0] aw_head_addr;      // in 64-byte units
  logic [3:0][TILE_BITS-1:0]              aw_head_tile;
  logic [REQUESTERS-1:0][1:0]             aw_head_len;
  logic [REQUESTERS-1:0]                  aw_grant;

  // AW QUEUES
  for (genvar lane = 0; lane < 4; lane++) begin : g_aw_queue
    rfc_top_gated_fifo #(
      .WIDTH (TILE_BITS + 2),
      .DEPTH (AW_CREDITS)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (lane_aw_valid[lane]),
      .push_data  ({lane_aw_len[lane], lane_aw_tile[lane]}),
      .pop        (aw_grant[lane]),
      .head_valid (aw_head_valid[lane]),
      .head_data  ({aw_head_len[lane], aw_head_tile[lane]})
    );

    assign aw_head_addr[lane] = {aw_head_tile[lane], (LINE_ADDR_BITS-TILE_BITS)'(0)};
  end

  rfc_top_gated_fifo #(
    .WIDTH (LINE_ADDR_BITS),
    .DEPTH (MEM_CREDITS)
  ) u_mem_aw_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (mem_aw_valid),
    .push_data  (mem_aw_line),
    .pop        (aw_grant[4]),
    .head_valid (aw_head_valid[4]),
    .head_data  (aw_head_addr[4])
  );

  // Metadata lines are two beats.
  assign aw_head_len[4] = 2'd1;

  // AW ARBITER
  // A request leaves the issue register once the beat buffer has room for all of its beats, because the merge bus
  // cannot stall once the slots are out. The room for one, two and three beats is registered, so the check is a
  // select by the held request's length.
  logic [RESERVE_BITS-1:0]  w_reserved;
  logic [RESERVE_BITS-1:0]  w_reserved_next;
  logic [2:0]               room;
  logic [1:0]               beats_left;
  logic [2:0]               slot_owner;
  logic                     aw_push_ready;
  logic                     aw_issue_ready;
  logic [2:0]               issue_owner;
  logic [LINE_ADDR_BITS-1:0] issue_addr;
  logic [1:0]               issue_len;
  logic                     issue_fire;

  assign aw_issue_ready = aw_push_ready && beats_left <= 2'd1
      && (issue_len == 2'd0 ? room[0] : issue_len == 2'd1 ? room[1] : room[2]);
  assign aw_credit = aw_grant;

  rfc_top_arbiter #(
    .REQUESTERS (REQUESTERS),
    .WIDTH      (LINE_ADDR_BITS + 2)
  ) u_aw_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .head_valid  (aw_head_valid),
    .head_data   ({aw_head_len[4], aw_head_addr[4], aw_head_len[3], aw_head_addr[3], aw_head_len[2], aw_head_addr[2],
                   aw_head_len[1], aw_head_addr[1], aw_head_len[0], aw_head_addr[0]}),
    .grant       (aw_grant),
    .issue_ready (aw_issue_ready),
    .issue_owner (issue_owner),
    .issue_data  ({issue_len, issue_addr}),
    .issue_fire  (issue_fire)
  );

  rfc_top_port_register #(
    .WIDTH (REQUEST_BITS)
  ) u_aw_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .push       (issue_fire),
    .push_data  ({issue_owner, issue_addr, issue_len}),
    .push_ready (aw_push_ready),
    .out_valid  (axi_awvalid),
    .out_data   ({axi_awid[2:0], axi_awaddr[ADDR_BITS-1:LOW_BITS], axi_awlen[1:0]}),
    .out_ready  (axi_awready)
  );

  assign axi_awaddr[LOW_BITS-1:0] = '0;
  assign axi_awid[3] = 1'b0;
  assign axi_awlen[7:2] = '0;

  // SLOT ISSUE
  // One token a beat, in issue order, which is also the AW order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= '0;
      slot_owner <= '0;
      token_out <= '0;
    end else begin
      token_out <= {beats_left == 2'd1, slot_owner, beats_left != 2'd0};
      if (issue_fire) begin
        beats_left <= issue_len + 2'd1;
        slot_owner <= issue_owner;
      end else if (beats_left != 2'd0) begin
        beats_left <= beats_left - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------- WRITE BEATS

  localparam int TAG_STAGES = SLOT_LATENCY + 1;

  logic [TAG_STAGES-1:0][2:0] beat_tag;          // valid, last, metadata; the last one is aligned with merge_in
  logic                    fifo_head_valid;
  logic [SECTOR_BITS+1:0]  fifo_head;
  logic                    w_pop;
  logic                    w_push_ready;
  logic                    w_meta;
  logic [SECTOR_BITS/8-1:0] head_strobe;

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
  rfc_top_gated_fifo #(
    .WIDTH (SECTOR_BITS + 2),
    .DEPTH (W_DEPTH)
  ) u_beat_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (beat_tag[TAG_STAGES-1][2]),
    .push_data  ({beat_tag[TAG_STAGES-1][0], beat_tag[TAG_STAGES-1][1], merge_in}),
    .pop        (w_pop),
    .head_valid (fifo_head_valid),
    .head_data  (fifo_head)
  );

  // W STROBES
  // A metadata line writes only the entries whose mode is not 0. A fill answered in error installs its line as
  // never written, and those entries must not overwrite the store.
  for (genvar entry = 0; entry < SECTOR_BITS/8; entry++) begin : g_strobe
    assign head_strobe[entry] = !fifo_head[SECTOR_BITS+1] || (fifo_head[8*entry +: 2] != 2'd0);
  end

  // W REGISTER
  // A beat leaves the buffer as soon as the register is free, before the AW handshake of its burst if need be,
  // because a slave may hold awready until it sees wvalid. wlast is low in reset and while the register is empty,
  // so that no control output is unknown before the first beat.
  assign w_pop = w_push_ready && fifo_head_valid;

  rfc_top_port_register #(
    .WIDTH   (SECTOR_BITS/8 + SECTOR_BITS + 2),
    .CLEARED ({{SECTOR_BITS/8{1'b1}}, 1'b0, 1'b1, {SECTOR_BITS{1'b0}}})
  ) u_w_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .push       (w_pop),
    .push_data  ({head_strobe, fifo_head}),
    .push_ready (w_push_ready),
    .out_valid  (axi_wvalid),
    .out_data   ({axi_wstrb, w_meta, axi_wlast, axi_wdata}),
    .out_ready  (axi_wready)
  );

  // RESERVATIONS
  // The reservation is compared with every threshold that the next room flags can need, and this cycle's grant and
  // pop only select among the results.
  logic [7:0]              fits;                 // fits[j]: w_reserved <= W_DEPTH - j
  logic [2:0]              growth;               // beats granted this cycle

  for (genvar threshold = 0; threshold < 8; threshold++) begin : g_fits
    assign fits[threshold] = w_reserved <= RESERVE_BITS'(W_DEPTH - threshold);
  end

  assign growth = issue_fire ? {1'b0, issue_len} + 3'd1 : 3'd0;
  assign w_reserved_next = w_reserved + RESERVE_BITS'(growth) - RESERVE_BITS'(w_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_reserved <= '0;
      room <= '1;
    end else begin
      w_reserved <= w_reserved_next;
      for (int beats = 1; beats <= 3; beats++) begin
        room[beats-1] <= fits[3'(beats) + growth - 3'(w_pop)];
      end
    end
  end

  // PRESSURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      press_wbeat <= 1'b0;
    end else begin
      press_wbeat <= axi_wvalid && axi_wready && !w_meta;
    end
  end

  always_ff @(posedge clk) begin
    press_cong <= cong_level;
  end

  // ---------------------------------------------------------------- READ REQUESTS

  logic [REQUESTERS-1:0]                  ar_head_valid;
  logic [REQUESTERS-1:0][LINE_ADDR_BITS-1:0] ar_head_addr;      // in 64-byte units
  logic [3:0][TILE_BITS-1:0]              ar_head_tile;
  logic [REQUESTERS-1:0][1:0]             ar_head_len;
  logic [REQUESTERS-1:0]                  ar_grant;
  logic                                   ar_push_ready;

  // AR QUEUES
  for (genvar lane = 0; lane < 4; lane++) begin : g_ar_queue
    rfc_top_gated_fifo #(
      .WIDTH (TILE_BITS + 2),
      .DEPTH (AR_CREDITS)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (lane_ar_valid[lane]),
      .push_data  ({lane_ar_len[lane], lane_ar_tile[lane]}),
      .pop        (ar_grant[lane]),
      .head_valid (ar_head_valid[lane]),
      .head_data  ({ar_head_len[lane], ar_head_tile[lane]})
    );

    assign ar_head_addr[lane] = {ar_head_tile[lane], (LINE_ADDR_BITS-TILE_BITS)'(0)};
  end

  rfc_top_gated_fifo #(
    .WIDTH (LINE_ADDR_BITS),
    .DEPTH (MEM_CREDITS)
  ) u_mem_ar_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (mem_ar_valid),
    .push_data  (mem_ar_line),
    .pop        (ar_grant[4]),
    .head_valid (ar_head_valid[4]),
    .head_data  (ar_head_addr[4])
  );

  assign ar_head_len[4] = 2'd1;

  // AR ARBITER
  logic [2:0]           ar_issue_owner;
  logic [LINE_ADDR_BITS-1:0] ar_issue_addr;
  logic [1:0]           ar_issue_len;
  logic                 ar_issue_fire;

  assign ar_credit = ar_grant;

  rfc_top_arbiter #(
    .REQUESTERS (REQUESTERS),
    .WIDTH      (LINE_ADDR_BITS + 2)
  ) u_ar_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .head_valid  (ar_head_valid),
    .head_data   ({ar_head_len[4], ar_head_addr[4], ar_head_len[3], ar_head_addr[3], ar_head_len[2], ar_head_addr[2],
                   ar_head_len[1], ar_head_addr[1], ar_head_len[0], ar_head_addr[0]}),
    .grant       (ar_grant),
    .issue_ready (ar_push_ready),
    .issue_owner (ar_issue_owner),
    .issue_data  ({ar_issue_len, ar_issue_addr}),
    .issue_fire  (ar_issue_fire)
  );

  rfc_top_port_register #(
    .WIDTH (REQUEST_BITS)
  ) u_ar_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .push       (ar_issue_fire),
    .push_data  ({ar_issue_owner, ar_issue_addr, ar_issue_len}),
    .push_ready (ar_push_ready),
    .out_valid  (axi_arvalid),
    .out_data   ({axi_arid[2:0], axi_araddr[ADDR_BITS-1:LOW_BITS], axi_arlen[1:0]}),
    .out_ready  (axi_arready)
  );

  assign axi_araddr[LOW_BITS-1:0] = '0;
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

  assign axi_bready = b_port_ready && port_rst_n;
  assign axi_rready = r_port_ready && port_rst_n;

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
  // A beat is taken at the pins and crosses the column to the corridor in a second register.
  logic                   r_valid;
  logic [AXI_ID_BITS-1:0] r_id;
  logic [SECTOR_BITS-1:0] r_data;
  logic                   r_last;
  logic [1:0]             r_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      bcast_valid <= 1'b0;
    end else begin
      r_valid <= axi_rvalid && ready;
      bcast_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_id <= axi_rid;
    r_data <= axi_rdata;
    r_last <= axi_rlast;
    r_resp <= axi_rresp;
    bcast_id <= r_id;
    bcast_data <= r_data;
    bcast_last <= r_last;
    bcast_resp <= r_resp;
  end

  // ERROR RESPONSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_error <= 1'b0;
      r_error <= 1'b0;
    end else begin
      b_error <= b_taken && b_resp != 2'b00;
      r_error <= r_valid && r_resp != 2'b00;
    end
  end

endmodule
