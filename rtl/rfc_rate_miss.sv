// Miss handler of the metadata cache, which also writes lines back and flushes them.
module rfc_rate_miss
  import rfc_pkg::*;
#(
  parameter int MSHR_BITS = 4,
  localparam int MSHRS = 1 << MSHR_BITS,
  localparam int LOCKS = MSHRS + BANKS + 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        output_reset_n,
  input  logic                        scan_en,

  // MISSES FROM THE BANKS
  input  logic [BANKS-1:0]            miss_valid,
  input  logic [BANKS-1:0]            miss_locked,      // the row was locked at the compare
  input  logic [BANKS*8-1:0]          miss_row,
  input  logic [BANKS*19-1:0]         miss_line,
  output logic [BANKS-1:0]            park_replay,
  output logic [BANKS*MSHR_BITS-1:0]  park_mshr,
  output logic                        release_valid,
  output logic [MSHR_BITS-1:0]        release_mshr,

  // ROW LOCKS (MSHRS, MISSES, FLUSH ROW)
  output logic [LOCKS-1:0]            lock_valid,
  output logic [LOCKS*8-1:0]          lock_row,

  // RESERVATION
  input  logic [BANKS-1:0]            lookup_pending,
  input  logic [BANKS*8-1:0]          lookup_row,
  output logic [BANKS-1:0]            issue_ok,

  // BANK MAINTENANCE
  output logic [BANKS-1:0]            install_request,
  output logic [7:0]                  install_row,
  output logic [TAG_BITS-1:0]         install_tag,
  output logic [BANKS*128-1:0]        install_data,
  input  logic [BANKS-1:0]            install_grant,
  output logic [BANKS-1:0]            evict_read_request,
  output logic [BANKS-1:0]            evict_write_request,
  output logic [7:0]                  evict_row,
  output logic [BANKS*13-1:0]         evict_tag_word,
  input  logic [BANKS-1:0]            evict_read_grant,
  input  logic [BANKS-1:0]            evict_write_grant,
  input  logic [BANKS-1:0]            victim_valid,
  input  logic [BANKS*13-1:0]         victim_tag,
  input  logic [BANKS*128-1:0]        victim_data,

  // MEMORY PORT
  output logic                        mem_aw_valid,
  output logic [ADDR_BITS-1:0]        mem_aw_addr,
  input  logic                        mem_aw_credit,
  input  logic                        mem_slot,
  output logic                        mem_wvalid,
  output logic [SECTOR_BITS-1:0]      mem_wdata,
  input  logic                        mem_b_valid,
  output logic                        mem_ar_valid,
  output logic [ADDR_BITS-1:0]        mem_ar_addr,
  input  logic                        mem_ar_credit,
  input  logic                        mem_r_valid,
  input  logic [SECTOR_BITS-1:0]      mem_r_data,
  input  logic                        mem_r_last,
  input  logic [1:0]                  mem_r_resp,

  // CONFIGURATION AND FLUSH
  input  logic [25:0]                 meta_base,        // byte address bits 31 to 6
  input  logic                        flush_start,
  output logic                        flush_busy,
  output logic                        flush_done
);

  localparam int WRITEBACKS = 2;                     // line buffers between eviction and the merge bus
  localparam int B_WAITS = 4;                        // writebacks waiting for their B response

  // MEMORY PORT INPUT FLOPS
  logic                   aw_credit_q;
  logic                   slot_q;
  logic                   b_valid_q;
  logic                   ar_credit_q;
  logic                   r_valid_q;
  logic [SECTOR_BITS-1:0] r_data_q;
  logic                   r_last_q;
  logic                   r_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_credit_q <= 1'b0;
      slot_q <= 1'b0;
      b_valid_q <= 1'b0;
      ar_credit_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      aw_credit_q <= mem_aw_credit;
      slot_q <= mem_slot;
      b_valid_q <= mem_b_valid;
      ar_credit_q <= mem_ar_credit;
      r_valid_q <= mem_r_valid;
    end
  end

  // Only bit 1 of the response marks an error (SLVERR or DECERR).
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] r_resp_pin;
  /* verilator lint_on UNUSEDSIGNAL */

  assign r_resp_pin = mem_r_resp;

  always_ff @(posedge clk) begin
    r_data_q <= mem_r_data;
    r_last_q <= mem_r_last;
    r_error_q <= r_resp_pin[1];
  end

  // MSHR TABLE
  logic [MSHRS-1:0]   mshr_valid;
  logic [MSHRS-1:0]   mshr_flush;
  logic [MSHRS-1:0]   mshr_evicted;
  logic [MSHRS-1:0]   mshr_installed;
  logic [7:0]         mshr_row [MSHRS];
  logic [18:0]        mshr_line [MSHRS];
  logic [MSHR_BITS:0] tail;
  logic [MSHR_BITS:0] head;
  logic [MSHR_BITS:0] evict_pointer;
  logic [MSHR_BITS:0] fill_pointer;

  // FLUSH ROW STEPS
  logic       flush_want;
  logic       flush_try;
  logic       flush_allocate;
  logic       flush_blocked;
  logic [1:0] flush_settle;
  logic [8:0] flush_row;

  // ROW LOCKS
  for (genvar m = 0; m < MSHRS; m++) begin : g_lock
    assign lock_valid[m] = mshr_valid[m];
    assign lock_row[8*m +: 8] = mshr_row[m];
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_lock_miss
    assign lock_valid[MSHRS+b] = miss_valid[b] && !miss_locked[b];
    assign lock_row[8*(MSHRS+b) +: 8] = miss_row[8*b +: 8];
  end

  assign lock_valid[MSHRS+BANKS] = flush_want;
  assign lock_row[8*(MSHRS+BANKS) +: 8] = flush_row[7:0];

  // RELEASE
  logic releasing;

  assign releasing = (head != tail) && ((mshr_flush[head[MSHR_BITS-1:0]] && mshr_evicted[head[MSHR_BITS-1:0]]) || mshr_installed[head[MSHR_BITS-1:0]]);
  assign release_valid = releasing;
  assign release_mshr = head[MSHR_BITS-1:0];

  // RESERVATION
  // Every lookup in a read stage or miss register may still need an MSHR, so a bank issues a
  // lookup only while a free MSHR is left for it. The permission for the next cycle is formed
  // from a lower bound of the MSHRs left then, counting every bank allowed to issue in this
  // cycle as issuing, and is registered, so the banks' arbitration reads it from flops.
  logic [MSHR_BITS:0] used_count;
  logic [4:0]         free_count;
  logic [4:0]         pending;
  logic [4:0]         spare;
  logic               flush_try_next;
  logic [4:0]         available;
  assign used_count = tail - head;
  assign free_count = 5'(MSHRS) - 5'(used_count);

  always_comb begin
    pending = 5'(flush_try);
    for (int b = 0; b < BANKS; b++) begin
      pending = pending + 5'(lookup_pending[b]) + 5'(miss_valid[b]) + 5'(issue_ok[b]);
    end
  end

  assign spare = free_count - pending;
  assign flush_try_next = flush_want && (spare != 5'd0) && (flush_settle == 2'd2) && !flush_allocate && !flush_blocked;
  assign available = spare - 5'(flush_try_next);

  // Every lookup that may still need an MSHR has one left for it.
  assert property (@(posedge clk) disable iff (!rst_n) free_count >= pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_try <= 1'b0;
      issue_ok <= '0;
    end else begin
      flush_try <= flush_try_next;
      for (int b = 0; b < BANKS; b++) begin
        issue_ok[b] <= (available > 5'(b));
      end
    end
  end

  // ROW MATCHES A CYCLE AHEAD
  // While a lookup reads its SRAMs, its row is compared with the MSHRs, with the misses that may
  // take an MSHR at the next edge, with the flush row and with the other read stages. The
  // decision on a miss then uses only these registered matches.
  logic [MSHRS-1:0]     match_mshr [BANKS];
  logic [BANKS-1:0]     match_miss [BANKS];
  logic [BANKS-1:0]     match_pair [BANKS];
  logic [BANKS-1:0]     match_flush;
  logic [BANKS-1:0]     allocated;
  logic [MSHR_BITS-1:0] allocated_id [BANKS];
  logic                 flush_allocated;
  logic [MSHR_BITS-1:0] flush_allocated_id;
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int m = 0; m < MSHRS; m++) begin
        match_mshr[b][m] <= mshr_valid[m] && !(releasing && head[MSHR_BITS-1:0] == MSHR_BITS'(m)) && (mshr_row[m] == lookup_row[8*b +: 8]);
      end
      for (int a = 0; a < BANKS; a++) begin
        match_miss[b][a] <= miss_valid[a] && (miss_row[8*a +: 8] == lookup_row[8*b +: 8]);
        match_pair[b][a] <= (a < b) && (lookup_row[8*a +: 8] == lookup_row[8*b +: 8]);
      end
      match_flush[b] <= (flush_row[7:0] == lookup_row[8*b +: 8]);
    end
  end

  // ALLOCATION
  logic [BANKS-1:0]     first_miss;
  logic [BANKS-1:0]     allocate;
  logic [MSHR_BITS-1:0] allocate_id [BANKS];
  logic [MSHR_BITS-1:0] allocations;
  logic [MSHR_BITS-1:0] flush_id;
  logic [MSHR_BITS-1:0] allocation_count [BANKS+1];

  assign allocation_count[0] = '0;

  for (genvar b = 0; b < BANKS; b++) begin : g_allocate
    logic                 existing;
    logic [MSHR_BITS-1:0] existing_id;
    logic                 same;
    logic [MSHR_BITS-1:0] same_id;

    always_comb begin
      existing = 1'b0;
      existing_id = '0;
      for (int m = 0; m < MSHRS; m++) begin
        if (match_mshr[b][m]) begin
          existing = 1'b1;
          existing_id = MSHR_BITS'(m);
        end
      end
      for (int a = 0; a < BANKS; a++) begin
        if (match_miss[b][a] && allocated[a]) begin
          existing = 1'b1;
          existing_id = allocated_id[a];
        end
      end
      if (match_flush[b] && flush_allocated) begin
        existing = 1'b1;
        existing_id = flush_allocated_id;
      end
    end

    // The first miss of a row among the banks takes the MSHR, and the others park on it.
    always_comb begin
      same = 1'b0;
      same_id = '0;
      for (int a = b - 1; a >= 0; a--) begin
        if (first_miss[a] && match_pair[b][a]) begin
          same = 1'b1;
          same_id = allocate_id[a];
        end
      end
    end

    // A lookup that found its row locked never takes an MSHR. If the lock has gone by now, the
    // request is looked up again.
    assign first_miss[b] = miss_valid[b] && !miss_locked[b] && !existing;
    assign allocate[b] = first_miss[b] && !same;
    assign allocate_id[b] = tail[MSHR_BITS-1:0] + MSHR_BITS'(flush_allocate) + allocation_count[b];
    assign allocation_count[b+1] = allocation_count[b] + MSHR_BITS'(allocate[b]);

    always_comb begin
      if (existing) begin
        park_mshr[MSHR_BITS*b +: MSHR_BITS] = existing_id;
      end else if (same) begin
        park_mshr[MSHR_BITS*b +: MSHR_BITS] = same_id;
      end else begin
        park_mshr[MSHR_BITS*b +: MSHR_BITS] = allocate_id[b];
      end
    end

    // A request parked on an MSHR that is released in this cycle would wait forever.
    assign park_replay[b] = (existing && releasing && (existing_id == head[MSHR_BITS-1:0]))
                         || (miss_locked[b] && !existing && !same);
  end

  assign allocations = allocation_count[BANKS];

  // No request is parked on an MSHR in the cycle that MSHR is released.
  for (genvar b = 0; b < BANKS; b++) begin : g_park_check
    assert property (@(posedge clk) disable iff (!rst_n)
      (miss_valid[b] && !park_replay[b] && releasing) |-> park_mshr[MSHR_BITS*b +: MSHR_BITS] != head[MSHR_BITS-1:0]);
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      allocated[b] <= allocate[b];
      allocated_id[b] <= allocate_id[b];
    end
    flush_allocated <= flush_allocate;
    flush_allocated_id <= flush_id;
  end

  // A flush row step waits while an MSHR holds its row. Lookups see the flush row as locked from
  // the cycle after it is set, so two cycles later no unlocked miss of that row is left, and
  // the MSHRs checked in the cycle before the allocation are all that can hold the row.
  always_comb begin
    flush_blocked = 1'b0;
    for (int m = 0; m < MSHRS; m++) begin
      if (mshr_valid[m] && mshr_row[m] == flush_row[7:0]) begin
        flush_blocked = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush_allocate || flush_start) begin
      flush_settle <= 2'd0;
    end else if (flush_settle != 2'd2) begin
      flush_settle <= flush_settle + 2'd1;
    end
  end

  assign flush_allocate = flush_try && flush_want;
  assign flush_id = tail[MSHR_BITS-1:0];

  // EVICTION
  logic             evict_busy;
  logic             evict_flush;
  logic [BANKS-1:0] read_wait;
  logic [BANKS-1:0] write_wait;
  logic [BANKS-1:0] write_done;
  logic [12:0]      victim_tag_q [BANKS];
  logic             evict_start;
  logic             evict_finish;
  logic             victim_dirty;
  logic [18:0]      victim_line;
  logic [1:0]       writeback_count;
  logic [2:0]       b_wait_count;
  logic [1:0]       writeback_alloc;

  assign evict_start = !evict_busy && (evict_pointer != tail) && (writeback_count != 2'(WRITEBACKS)) && (b_wait_count != 3'(B_WAITS));
  assign evict_finish = evict_busy && (write_done == {BANKS{1'b1}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_busy <= 1'b0;
      read_wait <= '0;
      write_wait <= '0;
      write_done <= '0;
    end else begin
      if (evict_start) begin
        evict_busy <= 1'b1;
      end else if (evict_finish) begin
        evict_busy <= 1'b0;
      end

      for (int b = 0; b < BANKS; b++) begin
        if (evict_start) begin
          read_wait[b] <= 1'b1;
        end else if (evict_read_grant[b]) begin
          read_wait[b] <= 1'b0;
        end

        if (victim_valid[b]) begin
          write_wait[b] <= 1'b1;
        end else if (evict_write_grant[b]) begin
          write_wait[b] <= 1'b0;
        end

        if (evict_start) begin
          write_done[b] <= 1'b0;
        end else if (evict_write_grant[b]) begin
          write_done[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (evict_start) begin
      evict_row <= mshr_row[evict_pointer[MSHR_BITS-1:0]];
      evict_flush <= mshr_flush[evict_pointer[MSHR_BITS-1:0]];
    end
    for (int b = 0; b < BANKS; b++) begin
      if (victim_valid[b]) begin
        victim_tag_q[b] <= victim_tag[13*b +: 13];
      end
    end
  end

  assign evict_read_request = read_wait;
  assign evict_write_request = write_wait;

  // A flush keeps the line and clears its dirty bit, and a miss invalidates the row.
  for (genvar b = 0; b < BANKS; b++) begin : g_evict_tag
    assign evict_tag_word[13*b +: 13] = evict_flush ? {1'b0, victim_tag_q[b][11:0]} : 13'd0;
  end

  always_comb begin
    victim_dirty = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (victim_tag_q[b][11] && victim_tag_q[b][12]) begin
        victim_dirty = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_victim_line
    assign victim_line[i] = evict_row[i] ^ victim_tag_q[0][7-i];
  end

  assign victim_line[18:8] = victim_tag_q[0][10:0];

  // WRITEBACK BUFFERS
  logic [127:0] writeback_data [WRITEBACKS][BANKS];
  logic [18:0]  writeback_line [WRITEBACKS];
  logic [1:0]   writeback_issue;
  logic [1:0]   writeback_slot;
  logic         writeback_beat;
  logic         writeback_commit;
  logic [1:0]   aw_credits;
  logic         aw_send;
  logic         slot_delay;
  logic         beat_done;
  logic         aw_valid_q;
  logic [31:0]  aw_addr_q;
  logic         wvalid_q;
  logic [255:0] wdata_q;

  assign writeback_commit = evict_finish && victim_dirty;
  assign aw_send = (writeback_issue != writeback_alloc) && (aw_credits != 2'd0);
  assign beat_done = slot_delay && writeback_beat;

  for (genvar i = 0; i < WRITEBACKS; i++) begin : g_writeback
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic         capture_clk;
      logic [127:0] stored;

      rfc_clock_gate u_gate (
        .clk     (clk),
        .enable  (victim_valid[b] && writeback_alloc[0] == 1'(i)),
        .scan_en (scan_en),
        .gclk    (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        stored <= victim_data[128*b +: 128];
      end

      assign writeback_data[i][b] = stored;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_alloc <= 2'd0;
      writeback_issue <= 2'd0;
      writeback_slot <= 2'd0;
      writeback_beat <= 1'b0;
      writeback_count <= 2'd0;
      aw_credits <= 2'(MEM_CREDITS);
      aw_valid_q <= 1'b0;
      slot_delay <= 1'b0;
      wvalid_q <= 1'b0;
    end else begin
      writeback_alloc <= writeback_alloc + 2'(writeback_commit);
      writeback_issue <= writeback_issue + 2'(aw_send);
      writeback_count <= writeback_count + 2'(writeback_commit) - 2'(beat_done);
      aw_credits <= aw_credits + 2'(aw_credit_q) - 2'(aw_send);
      aw_valid_q <= aw_send;
      slot_delay <= slot_q;
      wvalid_q <= slot_delay;
      if (slot_delay) begin
        writeback_beat <= !writeback_beat;
      end
      if (beat_done) begin
        writeback_slot <= writeback_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_commit) begin
      writeback_line[writeback_alloc[0]] <= victim_line;
    end
    if (aw_send) begin
      aw_addr_q <= {meta_base + 26'(writeback_line[writeback_issue[0]]), 6'd0};
    end
  end

  // Byte j of beat k is entry 8*k + j/4 of bank j%4.
  logic [127:0] send_rows [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_send_row
    assign send_rows[b] = writeback_data[writeback_slot[0]][b];
  end

  always_ff @(posedge clk) begin
    if (slot_delay) begin
      for (int j = 0; j < 32; j++) begin
        if (writeback_beat) begin
          wdata_q[8*j +: 8] <= send_rows[j%4][8*(8 + j/4) +: 8];
        end else begin
          wdata_q[8*j +: 8] <= send_rows[j%4][8*(j/4) +: 8];
        end
      end
    end
  end

  assign mem_aw_valid = aw_valid_q && output_reset_n;
  assign mem_aw_addr = aw_addr_q;
  assign mem_wvalid = wvalid_q && output_reset_n;
  assign mem_wdata = wdata_q;

  // B WAIT LIST
  logic [18:0]        b_wait_line [B_WAITS];
  logic [B_WAITS-1:0] b_wait_valid;
  logic [1:0]         b_wait_head;
  logic [1:0]         b_wait_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_wait_valid <= '0;
      b_wait_head <= 2'd0;
      b_wait_tail <= 2'd0;
      b_wait_count <= 3'd0;
    end else begin
      b_wait_head <= b_wait_head + 2'(b_valid_q);
      b_wait_tail <= b_wait_tail + 2'(writeback_commit);
      b_wait_count <= b_wait_count + 3'(writeback_commit) - 3'(b_valid_q);
      for (int i = 0; i < B_WAITS; i++) begin
        if (writeback_commit && b_wait_tail == 2'(i)) begin
          b_wait_valid[i] <= 1'b1;
        end else if (b_valid_q && b_wait_head == 2'(i)) begin
          b_wait_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_commit) begin
      b_wait_line[b_wait_tail] <= victim_line;
    end
  end

  // FILL REQUESTS
  logic                 fill_ready;
  logic                 fill_skip;
  logic                 fill_send;
  logic                 fill_blocked;
  logic [1:0]           ar_credits;
  logic [MSHR_BITS-1:0] fill_order [MSHRS];
  logic [MSHR_BITS:0]   fill_order_head;
  logic [MSHR_BITS:0]   fill_order_tail;
  logic                 ar_valid_q;
  logic [31:0]          ar_addr_q;

  // A line is never read while its own writeback waits for B, because AXI does not order them.
  // The check is registered, so the fill pointer moves at most every other cycle and a fill
  // goes out only after a check of its own line. A writeback that joins the list meanwhile
  // holds another row's line, so it cannot match.
  logic fill_moved;

  always_ff @(posedge clk) begin
    fill_blocked <= 1'b0;
    for (int i = 0; i < B_WAITS; i++) begin
      if (b_wait_valid[i] && b_wait_line[i] == mshr_line[fill_pointer[MSHR_BITS-1:0]]) begin
        fill_blocked <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_moved <= 1'b1;
    end else begin
      fill_moved <= fill_send || fill_skip;
    end
  end

  assign fill_ready = (fill_pointer != evict_pointer) && !fill_moved;
  assign fill_skip = fill_ready && mshr_flush[fill_pointer[MSHR_BITS-1:0]];
  assign fill_send = fill_ready && !mshr_flush[fill_pointer[MSHR_BITS-1:0]] && !fill_blocked && (ar_credits != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_credits <= 2'(MEM_CREDITS);
      ar_valid_q <= 1'b0;
      fill_order_tail <= '0;
    end else begin
      ar_credits <= ar_credits + 2'(ar_credit_q) - 2'(fill_send);
      ar_valid_q <= fill_send;
      fill_order_tail <= fill_order_tail + (MSHR_BITS+1)'(fill_send);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_send) begin
      fill_order[fill_order_tail[MSHR_BITS-1:0]] <= fill_pointer[MSHR_BITS-1:0];
      ar_addr_q <= {meta_base + 26'(mshr_line[fill_pointer[MSHR_BITS-1:0]]), 6'd0};
    end
  end

  assign mem_ar_valid = ar_valid_q && output_reset_n;
  assign mem_ar_addr = ar_addr_q;

  // FILL BEATS AND INSTALL
  logic                 first_beat;
  logic                 last_beat;
  logic [255:0]         low_beat;
  logic                 low_error;
  logic                 low_clk;
  logic                 install_clk;
  logic [BANKS-1:0]     install_wait;
  logic [BANKS-1:0]     install_left;
  logic [MSHR_BITS-1:0] install_id;
  logic [MSHR_BITS-1:0] beat_id;
  logic [127:0]         install_rows [BANKS];

  assign first_beat = r_valid_q && !r_last_q;
  assign last_beat = r_valid_q && r_last_q;
  assign beat_id = fill_order[fill_order_head[MSHR_BITS-1:0]];
  assign install_left = install_wait & ~install_grant;

  rfc_clock_gate u_low_gate (
    .clk     (clk),
    .enable  (first_beat),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  rfc_clock_gate u_install_gate (
    .clk     (clk),
    .enable  (last_beat),
    .scan_en (scan_en),
    .gclk    (install_clk)
  );

  always_ff @(posedge low_clk) begin
    low_beat <= r_data_q;
    low_error <= r_error_q;
  end

  // A fill with an error response installs entries of a tile never written.
  always_ff @(posedge install_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < 8; e++) begin
        install_rows[b][8*e +: 8] <= (low_error || r_error_q) ? 8'd0 : low_beat[8*(4*e+b) +: 8];
        install_rows[b][8*(e+8) +: 8] <= (low_error || r_error_q) ? 8'd0 : r_data_q[8*(4*e+b) +: 8];
      end
    end
    install_row <= mshr_row[beat_id];
    install_tag <= mshr_line[beat_id][18:8];
    install_id <= beat_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_wait <= '0;
      fill_order_head <= '0;
    end else begin
      install_wait <= last_beat ? {BANKS{1'b1}} : install_left;
      fill_order_head <= fill_order_head + (MSHR_BITS+1)'(last_beat);
    end
  end

  assign install_request = install_wait;

  // Installs are late by one cycle at most, so one has ended before the next fill's last beat.
  assert property (@(posedge clk) disable iff (!rst_n) last_beat |-> install_left == '0);

  for (genvar b = 0; b < BANKS; b++) begin : g_install_data
    assign install_data[128*b +: 128] = install_rows[b];
  end

  // MSHR PROGRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mshr_valid <= '0;
      mshr_evicted <= '0;
      mshr_installed <= '0;
      tail <= '0;
      head <= '0;
      evict_pointer <= '0;
      fill_pointer <= '0;
    end else begin
      tail <= tail + (MSHR_BITS+1)'(allocations) + (MSHR_BITS+1)'(flush_allocate);
      head <= head + (MSHR_BITS+1)'(releasing);
      evict_pointer <= evict_pointer + (MSHR_BITS+1)'(evict_finish);
      fill_pointer <= fill_pointer + (MSHR_BITS+1)'(fill_send || fill_skip);

      for (int m = 0; m < MSHRS; m++) begin
        if (releasing && head[MSHR_BITS-1:0] == MSHR_BITS'(m)) begin
          mshr_valid[m] <= 1'b0;
          mshr_evicted[m] <= 1'b0;
          mshr_installed[m] <= 1'b0;
        end
      end
      for (int m = 0; m < MSHRS; m++) begin
        if (MSHR_BITS'(m) - tail[MSHR_BITS-1:0] < allocations + MSHR_BITS'(flush_allocate)) begin
          mshr_valid[m] <= 1'b1;
        end
      end
      if (evict_finish) begin
        mshr_evicted[evict_pointer[MSHR_BITS-1:0]] <= 1'b1;
      end
      if (install_wait != '0 && install_left == '0) begin
        mshr_installed[install_id] <= 1'b1;
      end
    end
  end

  for (genvar m = 0; m < MSHRS; m++) begin : g_mshr_write
    logic [MSHR_BITS-1:0] offset;

    assign offset = MSHR_BITS'(m) - tail[MSHR_BITS-1:0];

    always_ff @(posedge clk) begin
      for (int b = 0; b < BANKS; b++) begin
        if (allocate[b] && MSHR_BITS'(flush_allocate) + allocation_count[b] == offset) begin
          mshr_row[m] <= miss_row[8*b +: 8];
          mshr_line[m] <= miss_line[19*b +: 19];
          mshr_flush[m] <= 1'b0;
        end
      end
      if (flush_allocate && offset == '0) begin
        mshr_row[m] <= flush_row[7:0];
        mshr_flush[m] <= 1'b1;
      end
    end
  end

  // FLUSH
  logic               flush_busy_q;
  logic               flush_done_q;
  logic               flush_drain;
  logic [MSHR_BITS:0] flush_open;
  logic [2:0]         flush_left;
  logic               flush_release;

  assign flush_want = flush_busy_q && !flush_row[8];
  assign flush_release = releasing && mshr_flush[head[MSHR_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy_q <= 1'b0;
      flush_done_q <= 1'b0;
      flush_drain <= 1'b0;
      flush_row <= 9'd0;
      flush_open <= '0;
      flush_left <= 3'd0;
    end else begin
      flush_open <= flush_open + (MSHR_BITS+1)'(flush_allocate) - (MSHR_BITS+1)'(flush_release);
      if (flush_allocate) begin
        flush_row <= flush_row + 9'd1;
      end

      if (flush_start && !flush_busy_q) begin
        flush_busy_q <= 1'b1;
        flush_done_q <= 1'b0;
        flush_row <= 9'd0;
      end else if (flush_busy_q && flush_row[8] && flush_open == '0 && !flush_drain) begin
        flush_drain <= 1'b1;
        flush_left <= b_wait_count - 3'(b_valid_q);
      end else if (flush_drain) begin
        if (flush_left == 3'd0) begin
          flush_drain <= 1'b0;
          flush_busy_q <= 1'b0;
          flush_done_q <= 1'b1;
        end else begin
          flush_left <= flush_left - 3'(b_valid_q);
        end
      end
    end
  end

  assign flush_busy = flush_busy_q;
  assign flush_done = flush_done_q;

endmodule
