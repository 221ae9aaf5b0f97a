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
  output logic [LINE_ADDR_BITS-1:0] mem_aw_line,
  input  logic                     mem_aw_credit,
  input  logic                     mem_slot,
  output logic                     mem_wvalid,
  output logic [SECTOR_BITS-1:0]   mem_wdata,
  input  logic                     mem_b_valid,
  output logic                     mem_ar_valid,
  output logic [LINE_ADDR_BITS-1:0] mem_ar_line,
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

  localparam int PAYLOAD_BITS = STREAM_BITS + 2*CANDIDATES + 4*CANDIDATES;
  localparam int QUEUE_BITS = PAYLOAD_BITS + 9;
  localparam int WRITE_REQUEST_BITS = TILE_BITS + PAYLOAD_BITS;
  localparam int WRITE_STORED_BITS = WRITE_REQUEST_BITS + 9;
  localparam int WRITE_RESULT_BITS = 2 + STEP_BITS + 2;
  localparam int READ_RESULT_BITS = 4;
  localparam int MSHR_BITS = 4;
  localparam int MSHRS = 1 << MSHR_BITS;
  localparam int LOCKS = MSHRS + 1;

  // RESET AND SCAN
  logic       reset_n;
  logic [1:0] lane_pair_reset_n;
  logic       memory_reset_n;
  logic       register_reset_n;

  rfc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reset_n)
  );

  // The handshake outputs take their reset from synchronizers of their own, one for each group
  // of pins (lanes 0 and 1, lanes 2 and 3, memory port, register port). This keeps the partition's
  // reset tree off the output paths and each path from rst_n to a pin short.
  for (genvar pair = 0; pair < 2; pair++) begin : g_lane_pair
    rfc_reset_sync u_reset_sync (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .rst_sync_n (lane_pair_reset_n[pair])
    );
  end

  rfc_reset_sync u_memory_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (memory_reset_n)
  );

  rfc_reset_sync u_register_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (register_reset_n)
  );

  // Chains are stitched after placement, so the scan ports are open in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RATE_CHAINS-1:0] scan_in_open;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_open = scan_in;
  assign scan_out = '0;

  // INVALIDATION SWEEP
  // The sweep runs from a flop, so the reset tree stays out of the banks' arbitration.
  logic [8:0] sweep_count;
  logic [8:0] sweep_next;
  logic       sweep_active;
  logic       ready_q;

  assign sweep_next = sweep_count + 9'(sweep_active);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_count <= 9'd0;
      sweep_active <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      sweep_count <= sweep_next;
      sweep_active <= !sweep_next[8];
      ready_q <= sweep_count[8];
    end
  end

  assign reg_ready = ready_q && register_reset_n;

  // LANE PINS
  logic [3:0]                       write_req_valid;
  logic [4*WRITE_REQUEST_BITS-1:0]  write_req_data;
  logic [3:0]                       write_rsp_valid;
  logic [4*WRITE_RESULT_BITS-1:0]   write_rsp_data;
  logic [3:0]                       read_req_valid;
  logic [4*TILE_BITS-1:0]           read_req_tile;
  logic [3:0]                       read_rsp_valid;
  logic [4*READ_RESULT_BITS-1:0]    read_rsp_data;

  assign write_req_valid = {mw3_req_valid, mw2_req_valid, mw1_req_valid, mw0_req_valid};
  assign write_req_data = {
    mw3_req_error, mw3_req_sectors, mw3_req_stream, mw3_req_tile,
    mw2_req_error, mw2_req_sectors, mw2_req_stream, mw2_req_tile,
    mw1_req_error, mw1_req_sectors, mw1_req_stream, mw1_req_tile,
    mw0_req_error, mw0_req_sectors, mw0_req_stream, mw0_req_tile
  };
  assign read_req_valid = {mr3_req_valid, mr2_req_valid, mr1_req_valid, mr0_req_valid};
  assign read_req_tile = {mr3_req_tile, mr2_req_tile, mr1_req_tile, mr0_req_tile};

  // A read lookup returns the stored entry whatever its stream.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4*STREAM_BITS-1:0] read_req_stream;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_req_stream = {mr3_req_stream, mr2_req_stream, mr1_req_stream, mr0_req_stream};

  assign {mw3_rsp_valid, mw2_rsp_valid, mw1_rsp_valid, mw0_rsp_valid} = write_rsp_valid;
  assign {mw0_rsp_sectors, mw0_rsp_step, mw0_rsp_mode} = write_rsp_data[0*WRITE_RESULT_BITS +: WRITE_RESULT_BITS];
  assign {mw1_rsp_sectors, mw1_rsp_step, mw1_rsp_mode} = write_rsp_data[1*WRITE_RESULT_BITS +: WRITE_RESULT_BITS];
  assign {mw2_rsp_sectors, mw2_rsp_step, mw2_rsp_mode} = write_rsp_data[2*WRITE_RESULT_BITS +: WRITE_RESULT_BITS];
  assign {mw3_rsp_sectors, mw3_rsp_step, mw3_rsp_mode} = write_rsp_data[3*WRITE_RESULT_BITS +: WRITE_RESULT_BITS];
  assign {mr3_rsp_valid, mr2_rsp_valid, mr1_rsp_valid, mr0_rsp_valid} = read_rsp_valid;
  assign {mr0_rsp_sectors, mr0_rsp_mode} = read_rsp_data[0*READ_RESULT_BITS +: READ_RESULT_BITS];
  assign {mr1_rsp_sectors, mr1_rsp_mode} = read_rsp_data[1*READ_RESULT_BITS +: READ_RESULT_BITS];
  assign {mr2_rsp_sectors, mr2_rsp_mode} = read_rsp_data[2*READ_RESULT_BITS +: READ_RESULT_BITS];
  assign {mr3_rsp_sectors, mr3_rsp_mode} = read_rsp_data[3*READ_RESULT_BITS +: READ_RESULT_BITS];

  // BANK OUTCOMES
  logic [BANKS-1:0]                   outcome_valid;
  logic [BANKS-1:0]                   outcome_touch;
  logic [BANKS-1:0]                   outcome_hit;
  logic [BANKS-1:0]                   outcome_locked;
  logic [BANKS-1:0]                   outcome_direct;
  logic [BANKS*3-1:0]                 outcome_port;
  logic [BANKS*3-1:0]                 outcome_slot;
  logic [BANKS*7-1:0]                 outcome_result;
  logic [BANKS*READ_RESULT_BITS-1:0]  outcome_read_result;
  logic [BANKS*8-1:0]                 outcome_row;
  logic [BANKS*19-1:0]                outcome_line;
  logic [BANKS*2-1:0]                 outcome_sectors;
  logic [BANKS-1:0]                   lane_outcome;
  logic [BANKS-1:0]                   miss_valid;
  logic [BANKS-1:0]                   park_replay;
  logic [BANKS*MSHR_BITS-1:0]         park_mshr;
  logic                               release_valid;
  logic [MSHR_BITS-1:0]               release_mshr;
  logic                               free_valid;
  logic [MSHR_BITS-1:0]               free_mshr;
  logic [8*MSHRS-1:0]                 port_window;
  logic [MSHRS-1:0]                   window_pending;

  assign lane_outcome = outcome_valid & ~outcome_touch;
  assign miss_valid = outcome_valid & ~outcome_hit;

  for (genvar b = 0; b < BANKS; b++) begin : g_read_result
    assign outcome_read_result[READ_RESULT_BITS*b +: READ_RESULT_BITS] = outcome_result[7*b +: READ_RESULT_BITS];
  end

  // CONFIGURATION
  logic [STREAMS*11-1:0] stream_rules;
  logic [25:0]          meta_base;
  logic [10:0]          press_on;
  logic [10:0]          press_off;
  logic                 pressure;
  logic [10:0]          pressure_level;
  logic                 flush_start;
  logic                 flush_busy;
  logic                 flush_done;

  // LANE PORTS
  logic [7:0]              offer_valid;
  logic [7:0]              offer_replay;
  logic [7:0]              offer_direct;
  logic [8*3-1:0]          offer_slot;
  logic [8*2-1:0]          offer_bank;
  logic [8*(TILE_BITS-2)-1:0] offer_tile;
  logic [4*QUEUE_BITS-1:0] offer_payload;
  logic [7:0]              offer_grant;
  logic [7:0]              touch_valid;
  logic [8*19-1:0]         touch_line;
  logic [7:0]              touch_taken;

  for (genvar p = 0; p < 4; p++) begin : g_write_port
    logic [WRITE_STORED_BITS-1:2] offer_data;

    rfc_rate_port #(
      .REQUEST_BITS (WRITE_REQUEST_BITS),
      .WRITE_PORT   (1'b1),
      .RESULT_BITS  (WRITE_RESULT_BITS),
      .PORT_ID      (3'(p)),
      .MSHR_BITS    (MSHR_BITS)
    ) u_port (
      .clk            (clk),
      .rst_n          (reset_n),
      .output_reset_n (lane_pair_reset_n[p/2]),
      .scan_en        (scan_en),
      .req_valid      (write_req_valid[p]),
      .req_data       (write_req_data[WRITE_REQUEST_BITS*p +: WRITE_REQUEST_BITS]),
      .rsp_valid      (write_rsp_valid[p]),
      .rsp_data       (write_rsp_data[WRITE_RESULT_BITS*p +: WRITE_RESULT_BITS]),
      .offer_valid    (offer_valid[p]),
      .offer_replay   (offer_replay[p]),
      .offer_direct   (offer_direct[p]),
      .offer_slot     (offer_slot[3*p +: 3]),
      .offer_bank     (offer_bank[2*p +: 2]),
      .offer_data     (offer_data),
      .offer_grant    (offer_grant[p]),
      .touch_valid    (touch_valid[p]),
      .touch_line     (touch_line[19*p +: 19]),
      .touch_taken    (touch_taken[p]),
      .outcome_valid  (lane_outcome),
      .outcome_hit    (outcome_hit),
      .outcome_locked (outcome_locked),
      .outcome_direct (outcome_direct),
      .outcome_port   (outcome_port),
      .outcome_slot   (outcome_slot),
      .outcome_result (outcome_result),
      .park_replay    (park_replay),
      .park_mshr      (park_mshr),
      .release_valid  (release_valid),
      .release_mshr   (release_mshr),
      .free_valid     (free_valid),
      .free_mshr      (free_mshr),
      .window_pending (port_window[MSHRS*p +: MSHRS])
    );

    assign offer_tile[(TILE_BITS-2)*p +: TILE_BITS-2] = offer_data[TILE_BITS-1:2];
    assign offer_payload[QUEUE_BITS*p +: QUEUE_BITS] = offer_data[WRITE_STORED_BITS-1:TILE_BITS];
  end

  for (genvar p = 0; p < 4; p++) begin : g_read_port
    rfc_rate_port #(
      .REQUEST_BITS (TILE_BITS),
      .WRITE_PORT   (1'b0),
      .RESULT_BITS  (READ_RESULT_BITS),
      .PORT_ID      (3'(p + 4)),
      .MSHR_BITS    (MSHR_BITS)
    ) u_port (
      .clk            (clk),
      .rst_n          (reset_n),
      .output_reset_n (lane_pair_reset_n[p/2]),
      .scan_en        (scan_en),
      .req_valid      (read_req_valid[p]),
      .req_data       (read_req_tile[TILE_BITS*p +: TILE_BITS]),
      .rsp_valid      (read_rsp_valid[p]),
      .rsp_data       (read_rsp_data[READ_RESULT_BITS*p +: READ_RESULT_BITS]),
      .offer_valid    (offer_valid[p+4]),
      .offer_replay   (offer_replay[p+4]),
      .offer_direct   (offer_direct[p+4]),
      .offer_slot     (offer_slot[3*(p+4) +: 3]),
      .offer_bank     (offer_bank[2*(p+4) +: 2]),
      .offer_data     (offer_tile[(TILE_BITS-2)*(p+4) +: TILE_BITS-2]),
      .offer_grant    (offer_grant[p+4]),
      .touch_valid    (touch_valid[p+4]),
      .touch_line     (touch_line[19*(p+4) +: 19]),
      .touch_taken    (touch_taken[p+4]),
      .outcome_valid  (lane_outcome),
      .outcome_hit    (outcome_hit),
      .outcome_locked (outcome_locked),
      .outcome_direct (outcome_direct),
      .outcome_port   (outcome_port),
      .outcome_slot   (outcome_slot),
      .outcome_result (outcome_read_result),
      .park_replay    (park_replay),
      .park_mshr      (park_mshr),
      .release_valid  (release_valid),
      .release_mshr   (release_mshr),
      .free_valid     (free_valid),
      .free_mshr      (free_mshr),
      .window_pending (port_window[MSHRS*(p+4) +: MSHRS])
    );
  end

  always_comb begin
    window_pending = '0;
    for (int p = 0; p < 8; p++) begin
      window_pending = window_pending | port_window[MSHRS*p +: MSHRS];
    end
  end

  // CROSSBAR
  logic [BANKS-1:0]              queue_space;
  logic [BANKS-1:0]              push_valid;
  logic [BANKS-1:0]              push_touch;
  logic [BANKS-1:0]              push_direct;
  logic [BANKS*3-1:0]            push_port;
  logic [BANKS*3-1:0]            push_slot;
  logic [BANKS*23-1:0]           push_lookup;
  logic [BANKS*QUEUE_BITS-1:0]   push_payload;

  rfc_rate_crossbar #(
    .PAYLOAD_BITS (QUEUE_BITS)
  ) u_crossbar (
    .clk           (clk),
    .rst_n         (reset_n),
    .offer_valid   (offer_valid),
    .offer_replay  (offer_replay),
    .offer_direct  (offer_direct),
    .offer_slot    (offer_slot),
    .offer_bank    (offer_bank),
    .offer_tile    (offer_tile),
    .offer_payload (offer_payload),
    .offer_grant   (offer_grant),
    .touch_valid   (touch_valid),
    .touch_line    (touch_line),
    .touch_taken   (touch_taken),
    .queue_space   (queue_space),
    .push_valid    (push_valid),
    .push_touch    (push_touch),
    .push_direct   (push_direct),
    .push_port     (push_port),
    .push_slot     (push_slot),
    .push_lookup   (push_lookup),
    .push_payload  (push_payload)
  );

  // BANKS
  logic [LOCKS-1:0]     lock_valid;
  logic [LOCKS*8-1:0]   lock_row;
  logic [BANKS*8-1:0]   lookup_row;
  logic [BANKS*TAG_BITS-1:0] lookup_tag;
  logic [BANKS-1:0]     install_request;
  logic [7:0]           install_row;
  logic [TAG_BITS-1:0]  install_tag;
  logic [BANKS*128-1:0] install_data;
  logic [BANKS-1:0]     install_grant;
  logic [BANKS-1:0]     evict_read_request;
  logic [BANKS-1:0]     evict_write_request;
  logic [7:0]           evict_row;
  logic [BANKS*13-1:0]  evict_tag_word;
  logic [BANKS-1:0]     evict_read_grant;
  logic [BANKS-1:0]     evict_write_grant;
  logic [BANKS-1:0]     victim_valid;
  logic [BANKS*13-1:0]  victim_tag;
  logic [BANKS*128-1:0] victim_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rfc_rate_bank #(
      .LOCKS        (LOCKS),
      .PAYLOAD_BITS (QUEUE_BITS)
    ) u_bank (
      .clk                 (clk),
      .rst_n               (reset_n),
      .scan_en             (scan_en),
      .push_valid          (push_valid[b]),
      .push_touch          (push_touch[b]),
      .push_direct         (push_direct[b]),
      .push_port           (push_port[3*b +: 3]),
      .push_slot           (push_slot[3*b +: 3]),
      .push_lookup         (push_lookup[23*b +: 23]),
      .push_payload        (push_payload[QUEUE_BITS*b +: QUEUE_BITS]),
      .queue_space         (queue_space[b]),
      .stream_rules        (stream_rules),
      .pressure            (pressure),
      .sweep_active        (sweep_active),
      .sweep_row           (sweep_count[7:0]),
      .lock_valid          (lock_valid),
      .lock_row            (lock_row),
      .lookup_row          (lookup_row[8*b +: 8]),
      .lookup_tag          (lookup_tag[TAG_BITS*b +: TAG_BITS]),
      .install_request     (install_request[b]),
      .install_row         (install_row),
      .install_tag         (install_tag),
      .install_data        (install_data[128*b +: 128]),
      .install_grant       (install_grant[b]),
      .evict_read_request  (evict_read_request[b]),
      .evict_write_request (evict_write_request[b]),
      .evict_row           (evict_row),
      .evict_tag_word      (evict_tag_word[13*b +: 13]),
      .evict_read_grant    (evict_read_grant[b]),
      .evict_write_grant   (evict_write_grant[b]),
      .victim_valid        (victim_valid[b]),
      .victim_tag          (victim_tag[13*b +: 13]),
      .victim_data         (victim_data[128*b +: 128]),
      .outcome_valid       (outcome_valid[b]),
      .outcome_touch       (outcome_touch[b]),
      .outcome_hit         (outcome_hit[b]),
      .outcome_locked      (outcome_locked[b]),
      .outcome_direct      (outcome_direct[b]),
      .outcome_port        (outcome_port[3*b +: 3]),
      .outcome_slot        (outcome_slot[3*b +: 3]),
      .outcome_result      (outcome_result[7*b +: 7]),
      .outcome_row         (outcome_row[8*b +: 8]),
      .outcome_line        (outcome_line[19*b +: 19]),
      .outcome_sectors     (outcome_sectors[2*b +: 2])
    );
  end

  // MISS HANDLER
  rfc_rate_miss #(
    .MSHR_BITS (MSHR_BITS)
  ) u_miss (
    .clk                 (clk),
    .rst_n               (reset_n),
    .output_reset_n      (memory_reset_n),
    .scan_en             (scan_en),
    .miss_valid          (miss_valid),
    .miss_locked         (outcome_locked),
    .miss_touch          (outcome_touch),
    .miss_row            (outcome_row),
    .miss_line           (outcome_line),
    .park_replay         (park_replay),
    .park_mshr           (park_mshr),
    .release_valid       (release_valid),
    .release_mshr        (release_mshr),
    .free_valid          (free_valid),
    .free_mshr           (free_mshr),
    .window_pending      (window_pending),
    .lock_valid          (lock_valid),
    .lock_row            (lock_row),
    .lookup_row          (lookup_row),
    .lookup_tag          (lookup_tag),
    .install_request     (install_request),
    .install_row         (install_row),
    .install_tag         (install_tag),
    .install_data        (install_data),
    .install_grant       (install_grant),
    .evict_read_request  (evict_read_request),
    .evict_write_request (evict_write_request),
    .evict_row           (evict_row),
    .evict_tag_word      (evict_tag_word),
    .evict_read_grant    (evict_read_grant),
    .evict_write_grant   (evict_write_grant),
    .victim_valid        (victim_valid),
    .victim_tag          (victim_tag),
    .victim_data         (victim_data),
    .mem_aw_valid        (mem_aw_valid),
    .mem_aw_line         (mem_aw_line),
    .mem_aw_credit       (mem_aw_credit),
    .mem_slot            (mem_slot),
    .mem_wvalid          (mem_wvalid),
    .mem_wdata           (mem_wdata),
    .mem_b_valid         (mem_b_valid),
    .mem_ar_valid        (mem_ar_valid),
    .mem_ar_line         (mem_ar_line),
    .mem_ar_credit       (mem_ar_credit),
    .mem_r_valid         (mem_r_valid),
    .mem_r_data          (mem_r_data),
    .mem_r_last          (mem_r_last),
    .mem_r_resp          (mem_r_resp),
    .meta_base           (meta_base),
    .flush_start         (flush_start),
    .flush_busy          (flush_busy),
    .flush_done          (flush_done)
  );

  // LOOKUP COUNTS AND DECIDED SECTORS
  logic [2:0] hit_increment;
  logic [2:0] miss_increment;
  logic [3:0] decided_sectors;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_increment <= 3'd0;
      miss_increment <= 3'd0;
      decided_sectors <= 4'd0;
    end else begin
      hit_increment <= 3'($countones(lane_outcome & outcome_hit));
      miss_increment <= 3'($countones(lane_outcome & ~outcome_hit));
      decided_sectors <= 4'(outcome_valid[0] ? outcome_sectors[1:0] : 2'd0)
                       + 4'(outcome_valid[1] ? outcome_sectors[3:2] : 2'd0)
                       + 4'(outcome_valid[2] ? outcome_sectors[5:4] : 2'd0)
                       + 4'(outcome_valid[3] ? outcome_sectors[7:6] : 2'd0);
    end
  end

  // REGISTERS AND PRESSURE
  rfc_rate_registers u_registers (
    .clk            (clk),
    .rst_n          (reset_n),
    .output_reset_n (register_reset_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .stream_rules   (stream_rules),
    .meta_base      (meta_base),
    .press_on       (press_on),
    .press_off      (press_off),
    .press_level    (pressure_level),
    .press_flag     (pressure),
    .flush_start    (flush_start),
    .flush_busy     (flush_busy),
    .flush_done     (flush_done),
    .hit_increment  (hit_increment),
    .miss_increment (miss_increment)
  );

  rfc_rate_pressure u_pressure (
    .clk             (clk),
    .rst_n           (reset_n),
    .press_wbeat     (press_wbeat),
    .press_cong      (press_cong),
    .decided_sectors (decided_sectors),
    .press_on        (press_on),
    .press_off       (press_off),
    .pressure        (pressure),
    .pressure_level  (pressure_level)
  );

endmodule
