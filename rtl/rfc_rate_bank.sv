// One bank of the metadata cache with its request queue and drift read-modify-write.
module rfc_rate_bank
  import rfc_pkg::*;
#(
  parameter int LOCKS = 17,                     // MSHRs and the flush row
  parameter int PAYLOAD_BITS = 48               // stream 2:0, sectors 14:3, errors 38:15, fixed-ratio
                                                // candidate 41:39, units 45:42, sectors 47:46
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // QUEUE PUSH
  input  logic                       push_valid,
  input  logic                       push_touch,
  input  logic                       push_direct,
  input  logic [2:0]                 push_port,
  input  logic [2:0]                 push_slot,
  input  logic [22:0]                push_lookup,       // tag 22:12, row 11:4, entry 3:0
  input  logic [PAYLOAD_BITS-1:0]    push_payload,
  output logic                       queue_space,

  // DECISION INPUTS
  input  logic [STREAMS*11-1:0]      stream_rules,
  input  logic                       pressure,

  // SWEEP
  input  logic                       sweep_active,
  input  logic [7:0]                 sweep_row,

  // ROW LOCKS
  input  logic [LOCKS-1:0]           lock_valid,
  input  logic [LOCKS*8-1:0]         lock_row,

  // ROW AND TAG OF THE LOOKUP IN THE READ STAGE
  output logic [7:0]                 lookup_row,
  output logic [TAG_BITS-1:0]        lookup_tag,

  // MAINTENANCE
  input  logic                       install_request,
  input  logic [7:0]                 install_row,
  input  logic [TAG_BITS-1:0]        install_tag,
  input  logic [127:0]               install_data,
  output logic                       install_grant,
  input  logic                       evict_read_request,
  input  logic                       evict_write_request,
  input  logic [7:0]                 evict_row,
  input  logic [12:0]                evict_tag_word,
  output logic                       evict_read_grant,
  output logic                       evict_write_grant,
  output logic                       victim_valid,
  output logic [12:0]                victim_tag,
  output logic [127:0]               victim_data,

  // OUTCOME
  output logic                       outcome_valid,
  output logic                       outcome_touch,
  output logic                       outcome_hit,
  output logic                       outcome_locked,
  output logic                       outcome_direct,
  output logic [2:0]                 outcome_port,
  output logic [2:0]                 outcome_slot,
  output logic [6:0]                 outcome_result,
  output logic [7:0]                 outcome_row,
  output logic [18:0]                outcome_line,
  output logic [1:0]                 outcome_sectors
);

  localparam int DEPTH = 4;

  // QUEUE
  logic [2:0]              count;
  logic [1:0]              queue_head;
  logic [1:0]              queue_tail;
  logic [22:0]             queue_lookup [DEPTH];
  logic [PAYLOAD_BITS-1:0] queue_payload [DEPTH];
  logic [DEPTH-1:0]        queue_touch;
  logic [2:0]              queue_port [DEPTH];
  logic [2:0]              queue_slot [DEPTH];
  logic                    head_direct;
  logic                    issue;

  assign queue_space = (count != 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
    end else begin
      count <= count + 3'(push_valid) - 3'(issue);
      queue_head <= queue_head + 2'(issue);
      queue_tail <= queue_tail + 2'(push_valid);
    end
  end

  // A direct request reaches the bank only when it enters an empty queue.
  always_ff @(posedge clk) begin
    head_direct <= push_valid && push_direct && (count == 3'(issue));
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                    entry_clk;
    logic [22:0]             lookup;
    logic [PAYLOAD_BITS-1:0] payload;
    logic                    touch;
    logic [2:0]              port;
    logic [2:0]              slot;

    rfc_clock_gate u_gate (
      .clk     (clk),
      .enable  (push_valid && queue_tail == 2'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      lookup <= push_lookup;
      payload <= push_payload;
      touch <= push_touch;
      port <= push_port;
      slot <= push_slot;
    end

    assign queue_lookup[i] = lookup;
    assign queue_payload[i] = payload;
    assign queue_touch[i] = touch;
    assign queue_port[i] = port;
    assign queue_slot[i] = slot;
  end

  // HEAD FIELDS
  logic [22:0]             head_lookup;
  logic [PAYLOAD_BITS-1:0] head_payload;
  logic                    head_touch;
  logic [2:0]              head_port;
  logic [2:0]              head_slot;
  logic [7:0]              head_row;

  assign head_lookup = queue_lookup[queue_head];
  assign head_payload = queue_payload[queue_head];
  assign head_touch = queue_touch[queue_head];
  assign head_port = queue_port[queue_head];
  assign head_slot = queue_slot[queue_head];

  assign head_row = head_lookup[11:4];

  // DECISION PRECOMPUTE
  // The new drift and the refresh are tabled for all 16 old drift values, so the loop from the
  // SRAM output is a table select per entry and the entry merge.
  logic [3:0]           head_units;
  logic [3:0]           head_limit;
  logic [3:0]           head_kept;
  logic [1:0]           head_refresh_sectors;
  logic [STEP_BITS-1:0] head_step;
  logic [15:0]          head_refresh;
  logic [63:0]          head_drifts;

  rfc_rate_decision u_decision (
    .stream_rules    (stream_rules[11*head_payload[2:0] +: 11]),
    .pressure        (pressure),
    .sectors         (head_payload[14:3]),
    .errors          (head_payload[38:15]),
    .fixed_candidate (head_payload[41:39]),
    .fixed_units     (head_payload[45:42]),
    .fixed_sectors   (head_payload[47:46]),
    .units           (head_units),
    .limit           (head_limit),
    .kept_fields     (head_kept),
    .refresh_sectors (head_refresh_sectors),
    .step            (head_step)
  );

  for (genvar d = 0; d < 16; d++) begin : g_table
    logic [4:0] sum;

    assign sum = 5'(d) + {1'b0, head_units};
    assign head_drifts[4*d +: 4] = head_refresh[d] ? 4'd0 : (sum[4] ? 4'(DRIFT_MAX) : sum[3:0]);

    // The limit lies between 1 and 15, so the highest drift always forces the refresh.
    if (d == 15) begin : g_top
      assign head_refresh[d] = 1'b1;
    end else begin : g_compare
      assign head_refresh[d] = (4'(d) >= head_limit);
    end
  end

  // READ STAGE
  logic                     read_lookup;
  logic                     read_evict;
  logic                     read_touch;
  logic                     read_direct;
  logic                     read_write;
  logic [2:0]               read_port;
  logic [2:0]               read_slot;
  logic [7:0]               read_row;
  logic [TAG_BITS-1:0]      read_tag;
  logic [15:0]              read_select;           // entry of the row, one-hot
  logic [15:0]              read_refresh;
  logic [63:0]              read_drifts;
  logic [3:0]               read_kept;
  logic [1:0]               read_refresh_sectors;
  logic [STEP_BITS-1:0]     read_step;
  logic                     read_clk;

  // ARBITRATION
  logic take_sweep;
  logic take_write;
  logic take_install;
  logic take_evict_write;
  logic take_evict_read;
  logic maintenance;
  logic want_lookup;

  assign take_sweep = sweep_active;
  assign take_write = !sweep_active && read_lookup && read_write;
  assign maintenance = install_request || evict_write_request || evict_read_request;
  assign take_install = !sweep_active && !take_write && install_request;
  assign take_evict_write = !sweep_active && !take_write && !install_request && evict_write_request;
  assign take_evict_read = !sweep_active && !take_write && !install_request && !evict_write_request && evict_read_request;
  assign want_lookup = !sweep_active && !take_write && !maintenance && (count != 3'd0);
  assign issue = want_lookup;
  assign lookup_row = read_row;
  assign lookup_tag = read_tag;

  assign install_grant = take_install;
  assign evict_write_grant = take_evict_write;
  assign evict_read_grant = take_evict_read;

  rfc_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lookup <= 1'b0;
      read_evict <= 1'b0;
    end else begin
      read_lookup <= issue;
      read_evict <= take_evict_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_direct <= head_direct;
    end
  end

  always_ff @(posedge read_clk) begin
    read_touch <= head_touch;
    read_write <= !head_touch && !head_port[2];
    read_port <= head_port;
    read_slot <= head_slot;
    read_row <= head_row;
    read_tag <= head_lookup[22:12];
    read_select <= 16'(1) << head_lookup[3:0];
    read_refresh <= head_refresh;
    read_drifts <= head_drifts;
    read_kept <= head_kept;
    read_refresh_sectors <= head_refresh_sectors;
    read_step <= head_step;
  end

  // SRAMS
  logic [7:0]           address;
  logic [31:0]          tag_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]          tag_read_data;         // bits 31 to 13 unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0]         data_write_data;
  logic [127:0]         data_read_data;
  logic                 hit;
  logic                 commit;
  logic [127:0]         merged;

  always_comb begin
    if (take_sweep) begin
      address = sweep_row;
    end else if (take_write) begin
      address = read_row;
    end else if (take_install) begin
      address = install_row;
    end else if (take_evict_write || take_evict_read) begin
      address = evict_row;
    end else begin
      address = head_row;
    end
  end

  always_comb begin
    tag_write_data = 32'd0;
    if (take_write) begin
      tag_write_data[12:0] = {1'b1, 1'b1, read_tag};
    end else if (take_install) begin
      tag_write_data[12:0] = {1'b0, 1'b1, install_tag};
    end else if (take_evict_write) begin
      tag_write_data[12:0] = evict_tag_word;
    end
  end

  assign data_write_data = take_write ? merged : install_data;

  // A write slot whose lookup missed reads the row again and discards it.
  rfc_sram_256x32 u_tag (
    .clk        (clk),
    .enable     (take_sweep || take_write || take_install || take_evict_write || take_evict_read || issue),
    .write      (take_sweep || commit || take_install || take_evict_write),
    .addr       (address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  rfc_sram_256x128 u_data (
    .clk        (clk),
    .enable     (take_write || take_install || take_evict_read || issue),
    .write      (commit || take_install),
    .addr       (address),
    .write_data (data_write_data),
    .read_data  (data_read_data)
  );

  // ROW LOCK
  // The lock is taken in the compare cycle, from the MSHRs and the flush row. It comes from flops
  // and settles while the SRAMs are read, so it stays off the drift loop.
  logic locked;

  always_comb begin
    locked = 1'b0;
    for (int i = 0; i < LOCKS; i++) begin
      if (lock_valid[i] && lock_row[8*i +: 8] == read_row) begin
        locked = 1'b1;
      end
    end
  end

  // REFRESH FIELDS
  logic [3:0] refresh_fields;

  assign refresh_fields = {read_refresh_sectors, MODE_LOSSLESS};

  // COMPARE AND MERGE
  logic [ENTRY_BITS-1:0] decided [16];

  assign commit = take_write && hit;
  assign hit = tag_read_data[11] && (tag_read_data[10:0] == read_tag) && !locked;

  for (genvar e = 0; e < 16; e++) begin : g_merge
    logic [3:0] drift;

    assign drift = data_read_data[8*e + 4 +: 4];
    assign decided[e] = {read_drifts[4*drift +: 4], read_refresh[drift] ? refresh_fields : read_kept};
    assign merged[8*e +: 8] = read_select[e] ? decided[e] : data_read_data[8*e +: 8];
  end

  // SELECTED ENTRY
  // The answer takes the entry first and then its refresh, which keeps the SRAM outputs' load low.
  logic [ENTRY_BITS-1:0] old_entry;
  logic                  refresh;
  logic [3:0]            new_fields;

  always_comb begin
    old_entry = '0;
    for (int e = 0; e < 16; e++) begin
      old_entry = old_entry | (read_select[e] ? data_read_data[8*e +: 8] : '0);
    end
  end

  assign refresh = read_refresh[old_entry[7:4]];
  assign new_fields = refresh ? refresh_fields : read_kept;

  // VICTIM READ
  assign victim_valid = read_evict;
  assign victim_tag = tag_read_data[12:0];
  assign victim_data = data_read_data;

  // OUTCOME REGISTER
  logic [7:0] read_line_low;

  for (genvar i = 0; i < 8; i++) begin : g_line_low
    assign read_line_low[i] = read_row[i] ^ read_tag[7-i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid <= 1'b0;
    end else begin
      outcome_valid <= read_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (read_lookup) begin
      outcome_touch <= read_touch;
      outcome_hit <= hit;
      outcome_locked <= locked;
      outcome_direct <= read_direct;
      outcome_port <= read_port;
      outcome_slot <= read_slot;
      outcome_row <= read_row;
      outcome_line <= {read_tag, read_line_low};
      if (read_write) begin
        outcome_result <= {new_fields[3:2], refresh ? 3'd0 : read_step, new_fields[1:0]};
      end else begin
        outcome_result <= {3'd0, old_entry[3:0]};
      end
      outcome_sectors <= commit ? new_fields[3:2] : 2'd0;
    end
  end

endmodule
