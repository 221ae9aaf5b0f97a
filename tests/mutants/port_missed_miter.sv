module port_missed_miter
  import rfc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        output_reset_n,
  input  logic        scan_en,
  input  logic        req_valid,
  input  logic [63:0] req_data,
  input  logic        offer_grant,
  input  logic        touch_taken,
  input  logic [3:0]  outcome_valid_next,
  input  logic [3:0]  outcome_hit,
  input  logic [3:0]  outcome_locked,
  input  logic [3:0]  outcome_direct,
  input  logic [11:0] outcome_port,
  input  logic [11:0] outcome_slot,
  input  logic [27:0] outcome_result,
  input  logic [3:0]  park_replay,
  input  logic [15:0] park_mshr,
  input  logic        release_valid,
  input  logic [3:0]  release_mshr,
  input  logic        free_valid,
  input  logic [3:0]  free_mshr
);

  // BANK OUTCOME FLAGS
  // The banks clear them on the port's own reset, so they are modelled with it. Every other input is free.
  logic [3:0] outcome_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid <= 4'd0;
    end else begin
      outcome_valid <= outcome_valid_next;
    end
  end

  // RESET LENGTH
  // The rate partition's reset is low for at least two edges: rst_n is held two cycles, and in
  // functional mode the synchronizer adds two more.
  logic [1:0] low_run = 2'd0;
  logic       first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (rst_n) begin
      low_run <= 2'd0;
    end else if (low_run != 2'd2) begin
      low_run <= low_run + 2'd1;
    end
  end

`ifndef ONE_EDGE_RESET
  always_comb begin
    if (low_run == 2'd1) begin
      assume (!rst_n);
    end
  end
`endif

  // PORTS
  typedef struct packed {
    logic        rsp_valid;
    logic [6:0]  rsp_data;
    logic        offer_valid;
    logic        offer_replay;
    logic        offer_direct;
    logic [2:0]  offer_slot;
    logic [1:0]  offer_bank;
    logic [72:2] offer_data;
    logic        touch_valid;
    logic [18:0] touch_line;
    logic [15:0] window_pending;
  } ports_t;

  ports_t        ports_reset, ports_unreset;
  logic [1023:0] common_reset, common_unreset;
  logic [7:0]    missed_reset, missed_unreset;
  logic [7:0]    parked_reset, parked_unreset;
  logic [7:0]    window_reset, window_unreset;
  logic [31:0]   park_id_reset, park_id_unreset;

  port_reset #(
    .REQUEST_BITS (64),
    .WRITE_PORT   (1'b1),
    .RESULT_BITS  (7),
    .PORT_ID      (3'd0),
    .MSHR_BITS    (4)
  ) u_reset (
    .clk, .rst_n, .output_reset_n, .scan_en, .req_valid, .req_data, .offer_grant, .touch_taken,
    .outcome_valid, .outcome_hit, .outcome_locked, .outcome_direct, .outcome_port, .outcome_slot,
    .outcome_result, .park_replay, .park_mshr, .release_valid, .release_mshr, .free_valid, .free_mshr,
    .rsp_valid      (ports_reset.rsp_valid),
    .rsp_data       (ports_reset.rsp_data),
    .offer_valid    (ports_reset.offer_valid),
    .offer_replay   (ports_reset.offer_replay),
    .offer_direct   (ports_reset.offer_direct),
    .offer_slot     (ports_reset.offer_slot),
    .offer_bank     (ports_reset.offer_bank),
    .offer_data     (ports_reset.offer_data),
    .touch_valid    (ports_reset.touch_valid),
    .touch_line     (ports_reset.touch_line),
    .window_pending (ports_reset.window_pending),
    .probe_common   (common_reset),
    .probe_missed   (missed_reset),
    .probe_parked   (parked_reset),
    .probe_window   (window_reset),
    .probe_park_id  (park_id_reset)
  );

  port_unreset #(
    .REQUEST_BITS (64),
    .WRITE_PORT   (1'b1),
    .RESULT_BITS  (7),
    .PORT_ID      (3'd0),
    .MSHR_BITS    (4)
  ) u_unreset (
    .clk, .rst_n, .output_reset_n, .scan_en, .req_valid, .req_data, .offer_grant, .touch_taken,
    .outcome_valid, .outcome_hit, .outcome_locked, .outcome_direct, .outcome_port, .outcome_slot,
    .outcome_result, .park_replay, .park_mshr, .release_valid, .release_mshr, .free_valid, .free_mshr,
    .rsp_valid      (ports_unreset.rsp_valid),
    .rsp_data       (ports_unreset.rsp_data),
    .offer_valid    (ports_unreset.offer_valid),
    .offer_replay   (ports_unreset.offer_replay),
    .offer_direct   (ports_unreset.offer_direct),
    .offer_slot     (ports_unreset.offer_slot),
    .offer_bank     (ports_unreset.offer_bank),
    .offer_data     (ports_unreset.offer_data),
    .touch_valid    (ports_unreset.touch_valid),
    .touch_line     (ports_unreset.touch_line),
    .window_pending (ports_unreset.window_pending),
    .probe_common   (common_unreset),
    .probe_missed   (missed_unreset),
    .probe_parked   (parked_unreset),
    .probe_window   (window_unreset),
    .probe_park_id  (park_id_unreset)
  );

  // SAME START
  always_comb begin
    if (first) begin
      assume (common_reset == common_unreset);
      assume (missed_reset == missed_unreset);
      assume (park_id_reset == park_id_unreset);
    end
  end

  // CLAIM
  always_comb begin
    assert (ports_reset == ports_unreset);
  end

  // INDUCTION
  // A flag left set by the first edge of a reset is cleared at the second, when the outcome flags
  // are already low. A parked MSHR number loaded at that edge is read only while the slot is parked
  // or in a window, and every park loads it again.
  always_comb begin
    assert (common_reset == common_unreset);
    if (low_run != 2'd0) begin
      assert (outcome_valid == 4'd0);
    end
    for (int slot = 0; slot < 8; slot++) begin
      if (missed_reset[slot] != missed_unreset[slot]) begin
        assert (low_run == 2'd1);
      end
      if (park_id_reset[4*slot +: 4] != park_id_unreset[4*slot +: 4]) begin
        assert (!parked_reset[slot] && !window_reset[slot]);
      end
    end
  end

  // REACH
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (low_run == 2'd2) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    cover (missed_reset != missed_unreset);
    cover (park_id_reset != park_id_unreset && reset_seen && rst_n);
    cover (reset_seen && rst_n && parked_reset != 8'd0);
  end

endmodule
