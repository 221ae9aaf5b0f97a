// One lane lookup port of the rate partition with its reorder buffer.
module rfc_rate_port
  import rfc_pkg::*;
#(
  parameter int         REQUEST_BITS = 64,       // tile 24:0, then stream, sectors and errors of a write
  parameter bit         WRITE_PORT = 1'b1,
  parameter int         RESULT_BITS = 7,
  parameter logic [2:0] PORT_ID = 3'd0,
  parameter int         MSHR_BITS = 4,
  localparam int        STORED_BITS = REQUEST_BITS + (WRITE_PORT ? 9 : 0)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         output_reset_n,
  input  logic                         scan_en,

  // LANE LINK
  input  logic                         req_valid,
  input  logic [REQUEST_BITS-1:0]      req_data,
  output logic                         rsp_valid,
  output logic [RESULT_BITS-1:0]       rsp_data,

  // OFFER TO THE CROSSBAR
  output logic                         offer_valid,
  output logic                         offer_replay,
  output logic                         offer_direct,
  output logic [2:0]                   offer_slot,
  output logic [1:0]                   offer_bank,
  output logic [STORED_BITS-1:2]       offer_data,       // bank bits travel as offer_bank
  input  logic                         offer_grant,

  // NEXT-LINE TOUCH
  output logic                         touch_valid,
  output logic [18:0]                  touch_line,
  input  logic                         touch_taken,

  // BANK OUTCOMES
  input  logic [BANKS-1:0]             outcome_valid,
  input  logic [BANKS-1:0]             outcome_hit,
  input  logic [BANKS-1:0]             outcome_locked,
  input  logic [BANKS-1:0]             outcome_direct,
  input  logic [3*BANKS-1:0]           outcome_port,
  input  logic [3*BANKS-1:0]           outcome_slot,
  input  logic [RESULT_BITS*BANKS-1:0] outcome_result,
  input  logic [BANKS-1:0]             park_replay,      // a cycle after the miss
  input  logic [MSHR_BITS*BANKS-1:0]   park_mshr,
  input  logic                         release_valid,
  input  logic [MSHR_BITS-1:0]         release_mshr,
  input  logic                         free_valid,
  input  logic [MSHR_BITS-1:0]         free_mshr,

  // REPLAYS OF EACH RELEASE NOT YET LOOKED UP (A CYCLE LATE)
  output logic [(1<<MSHR_BITS)-1:0]    window_pending
);

  localparam int SLOTS = META_CREDITS;

  // PORT FLOP
  logic                    request_valid_q;
  logic [REQUEST_BITS-1:0] request_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_q <= req_data;
  end

  // FIXED-RATIO CANDIDATE
  // A write request is stored with its fixed-ratio candidate (index 2:0, units 6:3, sectors 8:7
  // above the request), so the bank does not search for it.
  logic [STORED_BITS-1:0] request_stored;

  if (WRITE_PORT) begin : g_fixed
    logic [2:0] candidate;
    logic [3:0] units;
    logic [1:0] candidate_sectors;

    rfc_rate_fixed_choice u_fixed (
      .sectors           (request_q[39:28]),
      .errors            (request_q[63:40]),
      .candidate         (candidate),
      .units             (units),
      .candidate_sectors (candidate_sectors)
    );

    assign request_stored = {candidate_sectors, units, candidate, request_q};
  end else begin : g_plain
    assign request_stored = request_q;
  end

  // REORDER BUFFER STATE
  logic [3:0]              head;
  logic [3:0]              tail;
  logic [3:0]              waiting;                  // stored requests not yet issued
  logic [SLOTS-1:0]        tail_slot;
  logic [SLOTS-1:0]        issue_slot;
  logic [SLOTS-1:0]        parked;
  logic [SLOTS-1:0]        replay;
  logic [SLOTS-1:0]        window;
  logic [SLOTS-1:0]        done;
  logic [SLOTS-1:0]        direct_done;
  logic [MSHR_BITS-1:0]    park_id [SLOTS];
  logic [STORED_BITS-1:0]  storage [SLOTS];
  logic [RESULT_BITS-1:0]  result [SLOTS];

  // OFFER
  // The stored candidate (a replay first, else the oldest request not yet issued) is chosen a
  // cycle ahead as a one-hot slot, so the crossbar sees it straight from flops.
  logic             candidate_valid;
  logic             candidate_stored;          // copy of candidate_valid for the data select
  logic             candidate_replay;
  logic [SLOTS-1:0] candidate_one;
  logic [2:0]       candidate_slot;
  logic [1:0]       candidate_bank;
  logic [STORED_BITS-1:2] candidate_data;

  always_comb begin
    candidate_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      candidate_data = candidate_data | (candidate_one[s] ? storage[s][STORED_BITS-1:2] : '0);
    end
  end

  always_comb begin
    offer_replay = 1'b0;
    offer_direct = 1'b0;
    if (candidate_valid) begin
      offer_valid = 1'b1;
      offer_replay = candidate_replay;
      offer_slot = candidate_slot;
      offer_bank = candidate_bank;
    end else begin
      offer_valid = request_valid_q;
      offer_direct = 1'b1;
      offer_slot = tail[2:0];
      offer_bank = request_q[1:0];
    end
  end

  assign offer_data = candidate_stored ? candidate_data : request_stored[STORED_BITS-1:2];

  // POINTERS
  logic emit;
  logic issue_step;
  logic issued;

  assign emit = done[head[2:0]];
  assign issue_step = !(candidate_valid && candidate_replay);
  assign issued = offer_grant && issue_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      waiting <= 4'd0;
      tail_slot <= SLOTS'(1);
      issue_slot <= SLOTS'(1);
    end else begin
      head <= head + 4'(emit);
      tail <= tail + 4'(request_valid_q);
      waiting <= waiting + 4'(request_valid_q) - 4'(issued);
      if (request_valid_q) begin
        tail_slot <= {tail_slot[SLOTS-2:0], tail_slot[SLOTS-1]};
      end
      if (issued) begin
        issue_slot <= {issue_slot[SLOTS-2:0], issue_slot[SLOTS-1]};
      end
    end
  end

  // NEXT CANDIDATE
  // Both outcomes of this cycle's grant are prepared, and the grant picks one at the flops.
  // A replay set in this cycle is seen one cycle later, which keeps the miss handler's
  // decision off this path. Replays go oldest first, so that lookups of one tile keep their
  // order, and a replay stays the candidate until it is granted.
  logic             replay_granted;
  logic [SLOTS-1:0] from_head;
  logic [1:0]       slot_bank [SLOTS];
  logic             next_valid [2];
  logic             next_replay [2];
  logic [SLOTS-1:0] next_one [2];
  logic [2:0]       next_slot [2];
  logic [1:0]       next_bank [2];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_bank
    assign slot_bank[s] = (request_valid_q && tail_slot[s]) ? request_q[1:0] : storage[s][1:0];
  end

  // Lowest set bit, as a one-hot vector.
  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] set);
    logic [SLOTS-1:0] below;
    below[0] = 1'b0;
    for (int s = 1; s < SLOTS; s++) begin
      below[s] = below[s-1] | set[s-1];
    end
    return set & ~below;
  endfunction

  // Slots above a one-hot slot.
  function automatic logic [SLOTS-1:0] above(input logic [SLOTS-1:0] one);
    logic [SLOTS-1:0] mask;
    mask[0] = 1'b0;
    for (int s = 1; s < SLOTS; s++) begin
      mask[s] = mask[s-1] | one[s-1];
    end
    return mask;
  endfunction

  assign replay_granted = offer_grant && candidate_valid && candidate_replay;
  assign from_head = ~above(SLOTS'(1) << head[2:0]);

  for (genvar g = 0; g < 2; g++) begin : g_next
    logic [SLOTS-1:0] replays;
    logic [SLOTS-1:0] older;
    logic [SLOTS-1:0] oldest_replay;
    logic [SLOTS-1:0] issue_next;
    logic [3:0]       waiting_next;
    logic             keep;

    assign keep = (g == 0) && candidate_valid && candidate_replay;
    assign replays = (g == 1 && candidate_valid && candidate_replay) ? (replay & ~candidate_one) : replay;
    assign issue_next = (g == 1 && issue_step) ? {issue_slot[SLOTS-2:0], issue_slot[SLOTS-1]} : issue_slot;
    assign waiting_next = waiting + 4'(request_valid_q) - 4'(g == 1 && issue_step);

    assign older = replays & from_head;
    assign oldest_replay = lowest((older != '0) ? older : replays);
    assign next_replay[g] = keep || (replays != '0);
    assign next_valid[g] = next_replay[g] || (waiting_next != 4'd0);
    assign next_one[g] = keep ? candidate_one : (next_replay[g] ? oldest_replay : issue_next);

    always_comb begin
      next_slot[g] = 3'd0;
      next_bank[g] = 2'd0;
      for (int s = 0; s < SLOTS; s++) begin
        next_slot[g] = next_slot[g] | (next_one[g][s] ? 3'(s) : 3'd0);
        next_bank[g] = next_bank[g] | (next_one[g][s] ? slot_bank[s] : 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_stored <= 1'b0;
    end else begin
      candidate_valid <= offer_grant ? next_valid[1] : next_valid[0];
      candidate_stored <= offer_grant ? next_valid[1] : next_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    candidate_replay <= offer_grant ? next_replay[1] : next_replay[0];
    candidate_one <= offer_grant ? next_one[1] : next_one[0];
    candidate_slot <= offer_grant ? next_slot[1] : next_slot[0];
    candidate_bank <= offer_grant ? next_bank[1] : next_bank[0];
  end

  // REQUEST STORAGE
  for (genvar s = 0; s < SLOTS; s++) begin : g_storage
    logic                   slot_clk;
    logic                   store;
    logic [STORED_BITS-1:0] stored;

    assign store = request_valid_q && tail_slot[s];

    rfc_clock_gate u_gate (
      .clk     (clk),
      .enable  (store),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= request_stored;
    end

    assign storage[s] = stored;
  end

  // SLOT STATE
  // A miss is taken in two steps: the outcome names the slot, and the miss handler's decision
  // for that bank follows a cycle later. Releases and frees also come a cycle late, so a slot
  // parks before the release or free of its MSHR is heard.
  logic [SLOTS-1:0] replay_set;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                   answer;
    logic                   miss;
    logic [1:0]             miss_bank;
    logic                   miss_locked;
    logic                   missed;
    logic [1:0]             missed_bank;
    logic                   missed_locked;
    logic                   retry;
    logic [MSHR_BITS-1:0]   target;
    logic                   park;
    logic                   answer_direct;
    logic [RESULT_BITS-1:0] answer_result;
    logic                   granted;
    logic                   released;
    logic                   freed;

    always_comb begin
      answer = 1'b0;
      miss = 1'b0;
      miss_bank = 2'd0;
      miss_locked = 1'b0;
      answer_direct = 1'b0;
      answer_result = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (outcome_valid[b] && outcome_port[3*b +: 3] == PORT_ID && outcome_slot[3*b +: 3] == 3'(s)) begin
          if (outcome_hit[b]) begin
            answer = 1'b1;
            answer_direct = outcome_direct[b];
            answer_result = outcome_result[RESULT_BITS*b +: RESULT_BITS];
          end else begin
            miss = 1'b1;
            miss_bank = 2'(b);
            miss_locked = outcome_locked[b];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        missed <= 1'b0;
      end else begin
        missed <= miss;
      end
    end

    always_ff @(posedge clk) begin
      missed_bank <= miss_bank;
      missed_locked <= miss_locked;
    end

    assign retry = missed && park_replay[missed_bank];
    assign target = park_mshr[MSHR_BITS*missed_bank +: MSHR_BITS];
    assign park = missed && !retry;

    assign granted = replay_granted && candidate_one[s];
    assign released = release_valid && parked[s] && (park_id[s] == release_mshr);
    assign freed = free_valid && parked[s] && (park_id[s] == free_mshr);
    assign replay_set[s] = retry || released || freed;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        parked[s] <= 1'b0;
        replay[s] <= 1'b0;
        window[s] <= 1'b0;
        done[s] <= 1'b0;
        direct_done[s] <= 1'b0;
      end else begin
        if (granted) begin
          replay[s] <= 1'b0;
        end else if (replay_set[s]) begin
          replay[s] <= 1'b1;
        end

        if (park) begin
          parked[s] <= 1'b1;
        end else if (released || freed) begin
          parked[s] <= 1'b0;
        end

        // A replay of a release counts as looked up once it met the row unlocked, or parked.
        if (released) begin
          window[s] <= 1'b1;
        end else if (answer || (missed && !(retry && missed_locked))) begin
          window[s] <= 1'b0;
        end

        if (answer) begin
          done[s] <= 1'b1;
        end else if (emit && head[2:0] == 3'(s)) begin
          done[s] <= 1'b0;
        end

        direct_done[s] <= answer && answer_direct;
      end
    end

    // A request looked up again keeps the MSHR of its release, so its window stays counted.
    always_ff @(posedge clk) begin
      if (park) begin
        park_id[s] <= target;
      end
      if (answer) begin
        result[s] <= answer_result;
      end
    end
  end

  // WINDOWS
  always_ff @(posedge clk) begin
    window_pending <= '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int m = 0; m < (1 << MSHR_BITS); m++) begin
        if (window[s] && park_id[s] == MSHR_BITS'(m)) begin
          window_pending[m] <= 1'b1;
        end
      end
    end
  end

  // RESPONSE FLOP
  logic                   rsp_valid_q;
  logic [RESULT_BITS-1:0] rsp_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      rsp_data_q <= result[head[2:0]];
    end
  end

  assign rsp_valid = rsp_valid_q && output_reset_n;
  assign rsp_data = rsp_data_q;

  // NEXT-LINE TOUCH
  // A request that enters a new line is noted in one cycle and the next line formed from the
  // last line in the following one.
  logic [18:0] request_line;
  logic [18:0] last_line;
  logic        last_valid;
  logic        new_line;
  logic        entered;
  logic        touch_valid_q;
  logic [18:0] touch_line_q;

  assign request_line = request_q[24:6];
  assign new_line = request_valid_q && (!last_valid || request_line != last_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      entered <= 1'b0;
      touch_valid_q <= 1'b0;
    end else begin
      if (request_valid_q) begin
        last_valid <= 1'b1;
      end
      entered <= new_line;
      if (entered) begin
        touch_valid_q <= 1'b1;
      end else if (touch_taken) begin
        touch_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid_q) begin
      last_line <= request_line;
    end
    if (entered) begin
      touch_line_q <= last_line + 19'd1;
    end
  end

  assign touch_valid = touch_valid_q;
  assign touch_line = touch_line_q;

  // CHECKS
  // The lane keeps at most eight lookups outstanding on its credits.
  assert property (@(posedge clk) disable iff (!rst_n)
    request_valid_q |-> (tail - head) != 4'(SLOTS));

  // A hit that met no conflict loads the response flop 5 cycles after its port flop.
  assert property (@(posedge clk) disable iff (!rst_n)
    (emit && direct_done[head[2:0]])
      |-> ($past(request_valid_q && !candidate_valid, 4) && $past(tail[2:0], 4) == head[2:0]));

endmodule
