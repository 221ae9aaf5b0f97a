// Miss handler of the metadata cache, which also writes lines back and flushes them.
module rfc_rate_miss
  import rfc_pkg::*;
#(
  parameter int MSHR_BITS = 4,
  localparam int MSHRS = 1 << MSHR_BITS,
  localparam int LOCKS = MSHRS + 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        output_reset_n,
  input  logic                        scan_en,

  // MISSES FROM THE BANKS
  input  logic [BANKS-1:0]            miss_valid,
  input  logic [BANKS-1:0]            miss_locked,      // the row was locked at the compare
  input  logic [BANKS-1:0]            miss_touch,       // a prefetch touch, with no request behind it
  input  logic [BANKS*8-1:0]          miss_row,
  input  logic [BANKS*19-1:0]         miss_line,
  output logic [BANKS-1:0]            park_replay,      // a cycle after the miss
  output logic [BANKS*MSHR_BITS-1:0]  park_mshr,
  output logic                        release_valid,    // a cycle after the release
  output logic [MSHR_BITS-1:0]        release_mshr,
  output logic                        free_valid,       // a cycle after the entry is freed
  output logic [MSHR_BITS-1:0]        free_mshr,
  input  logic [MSHRS-1:0]            window_pending,   // a release has replays not yet looked up

  // ROW LOCKS (MSHRS, FLUSH ROW)
  output logic [LOCKS-1:0]            lock_valid,
  output logic [LOCKS*8-1:0]          lock_row,

  // ROWS AND TAGS OF THE LOOKUPS IN THE READ STAGES
  input  logic [BANKS*8-1:0]          lookup_row,
  input  logic [BANKS*TAG_BITS-1:0]   lookup_tag,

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
  output logic [LINE_ADDR_BITS-1:0]   mem_aw_line,
  input  logic                        mem_aw_credit,
  input  logic                        mem_slot,
  output logic                        mem_wvalid,
  output logic [SECTOR_BITS-1:0]      mem_wdata,
  input  logic                        mem_b_valid,
  output logic                        mem_ar_valid,
  output logic [LINE_ADDR_BITS-1:0]   mem_ar_line,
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
  // An MSHR may first wait behind the MSHR before it on its row. Once that one is freed, it is
  // live: it locks its row, evicts, fills, installs and is released. It then closes: its row is
  // open to lookups, and the MSHR behind it keeps waiting until every request that the release
  // replayed has been looked up once. The entry is freed after that. A request parked on an entry
  // is replayed at its release, or at its free if it parked while the entry was closing.
  logic [MSHRS-1:0]   mshr_valid;
  logic [MSHRS-1:0]   mshr_closing;
  logic [MSHRS-1:0]   mshr_closed;                  // closing for more than a cycle
  logic [MSHRS-1:0]   mshr_quiet;                   // closing for more than two cycles
  logic [MSHRS-1:0]   mshr_settled;                 // closing for more than three cycles
  logic [MSHRS-1:0]   mshr_flush;
  logic [MSHRS-1:0]   mshr_waiting;                 // behind another MSHR of its row
  logic [MSHRS-1:0]   mshr_next;                    // another MSHR of its row waits behind it
  logic [MSHR_BITS-1:0] mshr_after [MSHRS];         // the MSHR that a waiting one follows
  logic [MSHRS-1:0]   mshr_evicted;
  logic [MSHRS-1:0]   mshr_installed;
  logic [7:0]         mshr_row [MSHRS];
  logic [18:0]        mshr_line [MSHRS];
  logic [MSHR_BITS:0] tail;
  logic [MSHR_BITS:0] evict_pointer;
  logic [MSHR_BITS:0] fill_pointer;
  logic [MSHR_BITS:0] head;
  logic [MSHR_BITS:0] free_pointer;
  logic [MSHRS-1:0]   window_pending_q;

  always_ff @(posedge clk) begin
    window_pending_q <= window_pending;
  end

  // FLUSH ROW STEPS
  logic       flush_want;
  logic       flush_try;
  logic       flush_allocate;
  logic       flush_blocked;
  logic       flush_closing;
  logic       flush_yield;                          // a closing MSHR holds the flush row
  logic [1:0] flush_settle;
  logic [8:0] flush_row;

  // RELEASE AND FREE
  logic             releasing;
  logic             freeing;
  logic [MSHRS-1:0] head_one;
  logic [MSHRS-1:0] free_one;

  assign releasing = (head != tail) && ((mshr_flush[head[MSHR_BITS-1:0]] && mshr_evicted[head[MSHR_BITS-1:0]]) || mshr_installed[head[MSHR_BITS-1:0]]);
  assign freeing = (free_pointer != head) && mshr_settled[free_pointer[MSHR_BITS-1:0]] && !window_pending_q[free_pointer[MSHR_BITS-1:0]];

  // The ports hear of releases and frees a cycle late. The window of a release is counted from
  // the ports' replay marks, which appear two cycles after it and reach this block through a flop
  // in each port and one here, so an entry is freed four cycles after its release at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      release_valid <= releasing;
      free_valid <= freeing;
    end
  end

  always_ff @(posedge clk) begin
    release_mshr <= head[MSHR_BITS-1:0];
    free_mshr <= free_pointer[MSHR_BITS-1:0];
  end

  assign head_one = MSHRS'(1) << head[MSHR_BITS-1:0];
  assign free_one = MSHRS'(1) << free_pointer[MSHR_BITS-1:0];

  // MATCHES A CYCLE AHEAD
  // While a lookup reads its SRAMs, its row and line are compared with the MSHRs, with the misses
  // that may take an MSHR at the next edge, with the flush row and with the other read stages.
  // The decision on a miss then uses only these registered matches.
  logic [MSHRS-1:0] match_line [BANKS];              // live or waiting MSHR of the line
  logic [BANKS-1:0] match_closed;                    // the line was installed by a release
  logic [BANKS-1:0] match_flush_closed;              // a released flush row step holds the row
  logic [MSHR_BITS-1:0] flush_closed_id [BANKS];
  logic [MSHRS-1:0] match_end [BANKS];               // the row's last MSHR
  logic [BANKS-1:0] match_miss_line [BANKS];
  logic [BANKS-1:0] match_miss_row [BANKS];
  logic [BANKS-1:0] match_pair [BANKS];
  logic [BANKS-1:0] match_flush;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int m = 0; m < MSHRS; m++) begin
        match_line[b][m] <= mshr_valid[m] && !mshr_closing[m] && !(releasing && head_one[m])
                            && (mshr_row[m] == lookup_row[8*b +: 8])
                            && (mshr_flush[m] || mshr_line[m][18:8] == lookup_tag[TAG_BITS*b +: TAG_BITS]);
        match_end[b][m] <= mshr_valid[m] && !mshr_next[m] && !(freeing && free_one[m])
                           && (mshr_row[m] == lookup_row[8*b +: 8]);
      end
      match_closed[b] <= 1'b0;
      match_flush_closed[b] <= 1'b0;
      flush_closed_id[b] <= '0;
      for (int m = 0; m < MSHRS; m++) begin
        if (mshr_valid[m] && (mshr_closing[m] || (releasing && head_one[m]))
            && (mshr_row[m] == lookup_row[8*b +: 8])) begin
          if (!mshr_flush[m] && mshr_line[m][18:8] == lookup_tag[TAG_BITS*b +: TAG_BITS]) begin
            match_closed[b] <= 1'b1;
          end
          if (mshr_flush[m] && !(freeing && free_one[m])) begin
            match_flush_closed[b] <= 1'b1;
            flush_closed_id[b] <= MSHR_BITS'(m);
          end
        end
      end
      for (int a = 0; a < BANKS; a++) begin
        match_miss_row[b][a] <= miss_valid[a] && (miss_row[8*a +: 8] == lookup_row[8*b +: 8]);
        match_miss_line[b][a] <= miss_valid[a] && (miss_row[8*a +: 8] == lookup_row[8*b +: 8])
                                 && (miss_line[19*a + 8 +: TAG_BITS] == lookup_tag[TAG_BITS*b +: TAG_BITS]);
        match_pair[b][a] <= (a < b) && (lookup_row[8*a +: 8] == lookup_row[8*b +: 8])
                            && (lookup_tag[TAG_BITS*a +: TAG_BITS] == lookup_tag[TAG_BITS*b +: TAG_BITS]);
      end
      match_flush[b] <= (flush_row[7:0] == lookup_row[8*b +: 8]);
    end
  end

  // ROW LOCKS
  // A lookup compares in the cycle after an MSHR is taken for its row, so the live MSHRs and the
  // flush row are all the locks it needs. A write that hits in the cycle of a miss of its row in
  // another bank has written before the eviction reads that bank.
  for (genvar m = 0; m < MSHRS; m++) begin : g_lock
    assign lock_valid[m] = mshr_valid[m] && !mshr_closing[m] && !mshr_waiting[m];
    assign lock_row[8*m +: 8] = mshr_row[m];
  end

  assign lock_valid[MSHRS] = flush_want && !flush_yield;
  assign lock_row[8*MSHRS +: 8] = flush_row[7:0];

  // ALLOCATION
  // The MSHRs of one row form a queue in the order of their lines' first misses. A miss parks on
  // the MSHR of its line, and a miss of a line that has none takes a new MSHR behind the row's
  // last one. That MSHR waits, neither locking the row nor evicting, until the one before it is
  // freed, so each line wanted on a row is filled in turn and no request waits for ever behind
  // misses of other lines. A flush row step holds the row whatever the line.
  //
  // One miss takes an MSHR in a cycle, the first in bank order. A later miss of the same line
  // parks on it, and a miss of another line is looked up again. A miss that finds the table full,
  // or the flush row before its step holds it, parks on the oldest entry and is replayed when that
  // entry is released or freed.
  logic [MSHR_BITS:0]   used_count;
  logic                 room;
  logic                 oldest_ok;
  logic [BANKS-1:0]     existing;
  logic [BANKS-1:0]     first_miss;
  logic [BANKS-1:0]     first;
  logic [BANKS-1:0]     behind;
  logic [MSHR_BITS-1:0] behind_id [BANKS];
  logic                 allocate;
  logic [MSHR_BITS-1:0] allocate_id;
  logic                 allocate_behind;
  logic [MSHR_BITS-1:0] allocate_after;
  logic [BANKS-1:0]     allocated;
  logic [MSHR_BITS-1:0] allocated_id;
  logic                 flush_allocated;
  logic [MSHR_BITS-1:0] flush_allocated_id;
  logic [MSHRS-1:0]     tail_one;
  logic [MSHRS-1:0]     allocate_one;
  logic [BANKS-1:0]     replay_now;
  logic [MSHR_BITS-1:0] park_now [BANKS];

  // The room is judged a cycle ahead, with space left for the flush row step and the miss that
  // may take an MSHR meanwhile, so both find one.
  assign used_count = tail - free_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= (used_count < (MSHR_BITS+1)'(MSHRS - 3));
    end
  end

  assign oldest_ok = (free_pointer != tail) && !freeing && !(releasing && free_pointer == head);

  for (genvar b = 0; b < BANKS; b++) begin : g_allocate
    logic                 existing_mshr;
    logic [MSHR_BITS-1:0] existing_mshr_id;
    logic                 existing_allocated;
    logic                 existing_flush;
    logic                 end_mshr;
    logic [MSHR_BITS-1:0] end_mshr_id;
    logic                 end_allocated;
    logic                 flush_locked;
    logic                 head_released;
    logic                 same;
    logic                 wait_oldest;

    // Live and waiting MSHRs hold different lines of a row (a flush row step holds all of them),
    // and a row has one last MSHR.
    always_comb begin
      existing_mshr_id = '0;
      end_mshr_id = '0;
      for (int m = 0; m < MSHRS; m++) begin
        existing_mshr_id = existing_mshr_id | (match_line[b][m] ? MSHR_BITS'(m) : '0);
        end_mshr_id = end_mshr_id | (match_end[b][m] ? MSHR_BITS'(m) : '0);
      end
    end

    assign existing_mshr = (match_line[b] != '0);
    assign head_released = releasing && ((match_line[b] & head_one) != '0);
    assign existing_allocated = ((match_miss_line[b] & allocated) != '0);
    assign existing_flush = match_flush[b] && flush_allocated;
    assign existing[b] = existing_mshr || existing_allocated || existing_flush;
    assign flush_locked = miss_locked[b] && match_flush[b] && flush_want;

    // The row's last MSHR, which may have been taken in the cycle before.
    assign end_allocated = ((match_miss_row[b] & allocated) != '0);
    assign end_mshr = (match_end[b] != '0);
    assign behind[b] = end_allocated || end_mshr;
    assign behind_id[b] = end_allocated ? allocated_id : end_mshr_id;

    // A prefetch touch that misses on a row with an MSHR is dropped. A request that met its row
    // locked just before its own line was installed is looked up again.
    assign first_miss[b] = miss_valid[b] && !existing[b] && !match_closed[b] && !match_flush_closed[b]
                        && !flush_locked && !(miss_touch[b] && behind[b]);

    always_comb begin
      same = 1'b0;
      for (int a = 0; a < b; a++) begin
        same = same | (first[a] && match_pair[b][a]);
      end
    end

    assign wait_oldest = (first_miss[b] && !room) || (flush_locked && !match_closed[b]);

    // A request parked on an MSHR that is released or freed in this cycle would wait forever, so
    // it is looked up again.
    //
    // A miss that meets a released flush row step parks on it until it is freed. Looked up again
    // at once, it would miss again for as long as the step is closing, and such retries can keep
    // the step's own replays from the bank, so the step is never freed.
    always_comb begin
      if (existing[b]) begin
        replay_now[b] = head_released;
        park_now[b] = (existing_mshr ? existing_mshr_id : '0)
                    | (existing_allocated ? allocated_id : '0)
                    | (existing_flush ? flush_allocated_id : '0);
      end else if (match_flush_closed[b] && !match_closed[b]) begin
        replay_now[b] = freeing && (free_pointer[MSHR_BITS-1:0] == flush_closed_id[b]);
        park_now[b] = flush_closed_id[b];
      end else if (wait_oldest) begin
        replay_now[b] = !oldest_ok;
        park_now[b] = free_pointer[MSHR_BITS-1:0];
      end else begin
        replay_now[b] = !(first_miss[b] && (first[b] || same));
        park_now[b] = allocate_id;
      end
    end
  end

  always_comb begin
    first = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (first_miss[b]) begin
        first = BANKS'(1) << b;
      end
    end
  end

  assign allocate = (first != '0) && room;
  assign allocate_id = tail[MSHR_BITS-1:0] + MSHR_BITS'(flush_allocate);
  assign tail_one = MSHRS'(1) << tail[MSHR_BITS-1:0];
  assign allocate_one = flush_allocate ? {tail_one[MSHRS-2:0], tail_one[MSHRS-1]} : tail_one;

  always_comb begin
    allocate_behind = 1'b0;
    allocate_after = '0;
    for (int b = 0; b < BANKS; b++) begin
      allocate_behind = allocate_behind | (first[b] && behind[b]);
      allocate_after = allocate_after | (first[b] ? behind_id[b] : '0);
    end
  end

  // The ports take the decision a cycle after the miss.
  always_ff @(posedge clk) begin
    park_replay <= replay_now;
    for (int b = 0; b < BANKS; b++) begin
      park_mshr[MSHR_BITS*b +: MSHR_BITS] <= park_now[b];
    end
  end

  // No request is parked on an MSHR in the cycle that MSHR is released or freed.
  for (genvar b = 0; b < BANKS; b++) begin : g_park_check
    assert property (@(posedge clk) disable iff (!rst_n)
      (miss_valid[b] && !replay_now[b] && releasing) |-> park_now[b] != head[MSHR_BITS-1:0]);
    assert property (@(posedge clk) disable iff (!rst_n)
      (miss_valid[b] && !replay_now[b] && freeing) |-> park_now[b] != free_pointer[MSHR_BITS-1:0]);
  end

  // No MSHR is taken while the table is full.
  assert property (@(posedge clk) disable iff (!rst_n)
    (allocate || flush_allocate) |-> used_count < (MSHR_BITS+1)'(MSHRS));

  always_ff @(posedge clk) begin
    allocated <= allocate ? first : '0;
    allocated_id <= allocate_id;
    flush_allocated <= flush_allocate;
    flush_allocated_id <= tail[MSHR_BITS-1:0];
  end

  // The miss that takes the MSHR gives its row and line.
  logic [7:0]  allocate_row;
  logic [18:0] allocate_line;

  always_comb begin
    allocate_row = '0;
    allocate_line = '0;
    for (int b = 0; b < BANKS; b++) begin
      allocate_row = allocate_row | (first[b] ? miss_row[8*b +: 8] : '0);
      allocate_line = allocate_line | (first[b] ? miss_line[19*b +: 19] : '0);
    end
  end

  // FLUSH ROW STEP
  // A flush row step waits while a live or waiting MSHR holds its row. Lookups see the flush row
  // as locked from the cycle it is set, so two cycles later no unlocked miss of that row is left,
  // and the MSHRs checked in the cycle before the allocation are all that can hold the row. A
  // closing MSHR of the row does not hold it, and the step waits behind it like a miss.
  //
  // The flush row lock is dropped while a closing MSHR holds the row, and the settle count starts
  // again when it returns. That MSHR is freed only once its replays have looked up, and with the
  // table full nothing else can be freed first, so a lock held meanwhile stalls every port.
  logic                 flush_behind;
  logic [MSHR_BITS-1:0] flush_after;

  always_comb begin
    flush_blocked = 1'b0;
    flush_closing = 1'b0;
    flush_behind = 1'b0;
    flush_after = '0;
    for (int m = 0; m < MSHRS; m++) begin
      if (mshr_valid[m] && mshr_row[m] == flush_row[7:0]) begin
        if (mshr_closing[m]) begin
          flush_closing = 1'b1;
        end else begin
          flush_blocked = 1'b1;
        end
        if (!mshr_next[m]) begin
          flush_behind = 1'b1;
          flush_after = flush_after | MSHR_BITS'(m);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_yield <= 1'b0;
    end else begin
      flush_yield <= flush_closing;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush_allocate || flush_start || flush_yield) begin
      flush_settle <= 2'd0;
    end else if (flush_settle != 2'd2) begin
      flush_settle <= flush_settle + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_try <= 1'b0;
    end else begin
      flush_try <= flush_want && (flush_settle == 2'd2) && !flush_yield && !flush_allocate && !flush_blocked;
    end
  end

  assign flush_allocate = flush_try && flush_want && room;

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
  logic [25:0]      victim_address;
  logic [1:0]       writeback_count;
  logic [2:0]       b_wait_count;
  logic [1:0]       writeback_alloc;

  assign evict_start = !evict_busy && (evict_pointer != tail) && !mshr_waiting[evict_pointer[MSHR_BITS-1:0]]
                    && (writeback_count != 2'(WRITEBACKS)) && (b_wait_count != 3'(B_WAITS));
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

  // An MSHR never evicts the line that it fills, so a fill never follows its own writeback.
  assert property (@(posedge clk) disable iff (!rst_n)
    (evict_finish && !evict_flush && victim_tag_q[0][11]) |-> victim_line != mshr_line[evict_pointer[MSHR_BITS-1:0]]);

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

  // The victim's address is formed in the cycle after its tag is read. The eviction ends two
  // cycles after that read at the earliest, so the address is ready when the writeback is taken.
  always_ff @(posedge clk) begin
    victim_address <= meta_base + 26'(victim_line);
  end

  // WRITEBACK BUFFERS
  logic [127:0] writeback_data [WRITEBACKS][BANKS];
  logic [25:0]  writeback_address [WRITEBACKS];
  logic [1:0]   writeback_issue;
  logic [1:0]   writeback_slot;
  logic         writeback_beat;
  logic         writeback_commit;
  logic [1:0]   aw_credits;
  logic         aw_send;
  logic         slot_delay;
  logic         beat_done;
  logic         aw_valid_q;
  logic [LINE_ADDR_BITS-1:0] aw_line_q;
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
      writeback_address[writeback_alloc[0]] <= victim_address;
    end
    if (aw_send) begin
      aw_line_q <= writeback_address[writeback_issue[0]];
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
  assign mem_aw_line = aw_line_q;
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
  // The line at the fill pointer is read out in one cycle, its address added and its writeback
  // check made in the next, so the pointer rests two cycles after each move. A writeback that
  // joins the list meanwhile holds another row's line, so it cannot match.
  logic                 fill_ready;
  logic                 fill_skip;
  logic                 fill_send;
  logic                 fill_blocked;
  logic [1:0]           fill_rest;
  logic                 fill_flush;
  logic [18:0]          fill_line;
  logic [25:0]          fill_address;
  logic [1:0]           ar_credits;
  logic [MSHR_BITS-1:0] fill_order [MSHRS];
  logic [MSHR_BITS:0]   fill_order_head;
  logic [MSHR_BITS:0]   fill_order_tail;
  logic                 ar_valid_q;
  logic [LINE_ADDR_BITS-1:0] ar_line_q;

  always_ff @(posedge clk) begin
    fill_flush <= mshr_flush[fill_pointer[MSHR_BITS-1:0]];
    fill_line <= mshr_line[fill_pointer[MSHR_BITS-1:0]];
    fill_address <= meta_base + 26'(fill_line);
    fill_blocked <= 1'b0;
    for (int i = 0; i < B_WAITS; i++) begin
      if (b_wait_valid[i] && b_wait_line[i] == fill_line) begin
        fill_blocked <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_rest <= 2'b11;
    end else begin
      fill_rest <= {fill_rest[0], fill_send || fill_skip};
    end
  end

  assign fill_ready = (fill_pointer != evict_pointer) && (fill_rest == 2'b00);
  assign fill_skip = fill_ready && fill_flush;
  assign fill_send = fill_ready && !fill_flush && !fill_blocked && (ar_credits != 2'd0);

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
      ar_line_q <= fill_address;
    end
  end

  assign mem_ar_valid = ar_valid_q && output_reset_n;
  assign mem_ar_line = ar_line_q;

  // FILL BEATS AND INSTALL
  // The MSHR of the oldest fill is looked up every cycle. A fill has two beats, so the next last
  // beat comes two cycles after the head moves at the earliest, when the lookup has caught up.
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
  logic [7:0]           beat_row;
  logic [TAG_BITS-1:0]  beat_tag;
  logic [127:0]         install_rows [BANKS];
  logic [BANKS-1:0]     install_error;

  assign first_beat = r_valid_q && !r_last_q;
  assign last_beat = r_valid_q && r_last_q;
  assign install_left = install_wait & ~install_grant;

  always_ff @(posedge clk) begin
    beat_id <= fill_order[fill_order_head[MSHR_BITS-1:0]];
    beat_row <= mshr_row[fill_order[fill_order_head[MSHR_BITS-1:0]]];
    beat_tag <= mshr_line[fill_order[fill_order_head[MSHR_BITS-1:0]]][18:8];
  end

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

  // A fill with an error response installs entries of a tile never written, which the line's
  // writeback leaves out of its strobes, so the stored entries are kept. The error is kept once
  // for each bank and applied on the way to the SRAMs, which keeps its load small.
  always_ff @(posedge install_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < 8; e++) begin
        install_rows[b][8*e +: 8] <= low_beat[8*(4*e+b) +: 8];
        install_rows[b][8*(e+8) +: 8] <= r_data_q[8*(4*e+b) +: 8];
      end
      install_error[b] <= low_error || r_error_q;
    end
    install_row <= beat_row;
    install_tag <= beat_tag;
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

  // The head's MSHR was looked up after the head last moved.
  assert property (@(posedge clk) disable iff (!rst_n) last_beat |-> !$past(last_beat));

  for (genvar b = 0; b < BANKS; b++) begin : g_install_data
    assign install_data[128*b +: 128] = install_error[b] ? 128'd0 : install_rows[b];
  end

  // MSHR PROGRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mshr_valid <= '0;
      mshr_waiting <= '0;
      mshr_next <= '0;
      mshr_closing <= '0;
      mshr_closed <= '0;
      mshr_quiet <= '0;
      mshr_settled <= '0;
      mshr_evicted <= '0;
      mshr_installed <= '0;
      tail <= '0;
      head <= '0;
      free_pointer <= '0;
      evict_pointer <= '0;
      fill_pointer <= '0;
    end else begin
      tail <= tail + (MSHR_BITS+1)'(allocate) + (MSHR_BITS+1)'(flush_allocate);
      head <= head + (MSHR_BITS+1)'(releasing);
      free_pointer <= free_pointer + (MSHR_BITS+1)'(freeing);
      evict_pointer <= evict_pointer + (MSHR_BITS+1)'(evict_finish);
      fill_pointer <= fill_pointer + (MSHR_BITS+1)'(fill_send || fill_skip);
      mshr_closed <= mshr_closing;
      mshr_quiet <= mshr_closed;
      mshr_settled <= mshr_quiet;

      for (int m = 0; m < MSHRS; m++) begin
        if (releasing && head_one[m]) begin
          mshr_closing[m] <= 1'b1;
          mshr_evicted[m] <= 1'b0;
          mshr_installed[m] <= 1'b0;
        end
        if (freeing && free_one[m]) begin
          mshr_valid[m] <= 1'b0;
          mshr_next[m] <= 1'b0;
          mshr_closing[m] <= 1'b0;
          mshr_closed[m] <= 1'b0;
          mshr_quiet[m] <= 1'b0;
          mshr_settled[m] <= 1'b0;
        end
        if (freeing && mshr_waiting[m] && mshr_after[m] == free_pointer[MSHR_BITS-1:0]) begin
          mshr_waiting[m] <= 1'b0;
        end
        if ((allocate && allocate_behind && allocate_after == MSHR_BITS'(m))
            || (flush_allocate && flush_behind && flush_after == MSHR_BITS'(m))) begin
          mshr_next[m] <= 1'b1;
        end
        // An MSHR taken behind one that is freed in the same cycle does not wait.
        if (flush_allocate && tail_one[m]) begin
          mshr_valid[m] <= 1'b1;
          mshr_waiting[m] <= flush_behind && !(freeing && flush_after == free_pointer[MSHR_BITS-1:0]);
          mshr_next[m] <= 1'b0;
        end
        if (allocate && allocate_one[m]) begin
          mshr_valid[m] <= 1'b1;
          mshr_waiting[m] <= allocate_behind && !(freeing && allocate_after == free_pointer[MSHR_BITS-1:0]);
          mshr_next[m] <= 1'b0;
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
    always_ff @(posedge clk) begin
      if (allocate && allocate_one[m]) begin
        mshr_row[m] <= allocate_row;
        mshr_line[m] <= allocate_line;
        mshr_flush[m] <= 1'b0;
        mshr_after[m] <= allocate_after;
      end
      if (flush_allocate && tail_one[m]) begin
        mshr_row[m] <= flush_row[7:0];
        mshr_flush[m] <= 1'b1;
        mshr_after[m] <= flush_after;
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

  // A released flush step is counted a cycle late. Its writeback joined the wait list before the
  // release, so the drain below still waits for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_release <= 1'b0;
    end else begin
      flush_release <= releasing && mshr_flush[head[MSHR_BITS-1:0]];
    end
  end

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
