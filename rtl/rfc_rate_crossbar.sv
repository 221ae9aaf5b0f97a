// Crossbar from the eight lane ports and their next-line touches into the four bank queues.
module rfc_rate_crossbar
  import rfc_pkg::*;
#(
  parameter int PAYLOAD_BITS = 48               // stream 2:0, sectors 14:3, errors 38:15, fixed-ratio
                                                // candidate 41:39, units 45:42, sectors 47:46
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // PORT OFFERS (0 to 3 write ports, 4 to 7 read ports)
  input  logic [7:0]                      offer_valid,
  input  logic [7:0]                      offer_replay,
  input  logic [7:0]                      offer_direct,
  input  logic [8*3-1:0]                  offer_slot,
  input  logic [8*2-1:0]                  offer_bank,
  input  logic [8*(TILE_BITS-2)-1:0]      offer_tile,       // tile bits 24 to 2
  input  logic [4*PAYLOAD_BITS-1:0]       offer_payload,
  output logic [7:0]                      offer_grant,

  // NEXT-LINE TOUCHES
  input  logic [7:0]                      touch_valid,
  input  logic [8*19-1:0]                 touch_line,
  output logic [7:0]                      touch_taken,

  // BANK QUEUES
  input  logic [BANKS-1:0]                queue_space,
  output logic [BANKS-1:0]                push_valid,
  output logic [BANKS-1:0]                push_touch,
  output logic [BANKS-1:0]                push_direct,
  output logic [BANKS*3-1:0]              push_port,
  output logic [BANKS*3-1:0]              push_slot,
  output logic [BANKS*23-1:0]             push_lookup,      // tag 22:12, row 11:4, entry 3:0
  output logic [BANKS*PAYLOAD_BITS-1:0]   push_payload
);

  // Round-robin pick of the first request above the last grant, or else of the first request.
  function automatic logic [7:0] pick_first(input logic [7:0] request, input logic [7:0] above);
    logic [7:0] upper;
    logic [7:0] chosen;
    logic [7:0] lower;
    upper = request & above;
    chosen = (upper != 8'd0) ? upper : request;
    lower[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      lower[i] = lower[i-1] | chosen[i-1];
    end
    return chosen & ~lower;
  endfunction

  // First set bit of a ranked request vector, as a one-hot vector.
  function automatic logic [31:0] first_ranked(input logic [31:0] ranked);
    logic [31:0] ahead;
    ahead[0] = 1'b0;
    for (int i = 1; i < 32; i++) begin
      ahead[i] = ahead[i-1] | ranked[i-1];
    end
    return ranked & ~ahead;
  endfunction

  // Ports above a grant get the next turn.
  function automatic logic [7:0] above_of(input logic [7:0] onehot);
    logic [7:0] above;
    above[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      above[i] = above[i-1] | onehot[i-1];
    end
    return above;
  endfunction

  // PORT GRANTS PER BANK
  // The grant is the first request in this order: replays above the last grant, other replays,
  // requests above the last grant, other requests.
  logic [7:0] bank_request [BANKS];
  logic [7:0] grant [BANKS];
  logic [7:0] turn [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [7:0]  replays;
    logic [31:0] ranked;
    logic [31:0] chosen;

    for (genvar p = 0; p < 8; p++) begin : g_request
      assign bank_request[b][p] = offer_valid[p] && (offer_bank[2*p +: 2] == 2'(b)) && queue_space[b];
    end

    assign replays = bank_request[b] & offer_replay;
    assign ranked = {bank_request[b], bank_request[b] & turn[b], replays, replays & turn[b]};

    assign chosen = first_ranked(ranked);
    assign grant[b] = chosen[7:0] | chosen[15:8] | chosen[23:16] | chosen[31:24];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turn[b] <= 8'd0;
      end else if (bank_request[b] != 8'd0) begin
        turn[b] <= above_of(grant[b]);
      end
    end
  end

  always_comb begin
    offer_grant = 8'd0;
    for (int b = 0; b < BANKS; b++) begin
      offer_grant = offer_grant | grant[b];
    end
  end

  // TOUCHES INTO BANK 0
  // A touch enters only a cycle that no port asks for bank 0, and every touch is dropped while bank 0 is full.
  logic [7:0] touch_grant;
  logic [7:0] touch_turn;

  assign touch_grant = (queue_space[0] && bank_request[0] == 8'd0) ? pick_first(touch_valid, touch_turn) : 8'd0;
  assign touch_taken = touch_grant | (queue_space[0] ? 8'd0 : touch_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_turn <= 8'd0;
    end else if (touch_grant != 8'd0) begin
      touch_turn <= above_of(touch_grant);
    end
  end

  // LOOKUP FIELDS
  // The row index is formed here, off the bank's arbitration path.
  logic [8*23-1:0] offer_lookup;

  for (genvar p = 0; p < 8; p++) begin : g_lookup
    logic [TILE_BITS-1:2] tile;
    logic [7:0]           row;

    assign tile = offer_tile[(TILE_BITS-2)*p +: TILE_BITS-2];

    for (genvar i = 0; i < 8; i++) begin : g_row
      assign row[i] = tile[6+i] ^ tile[21-i];
    end

    assign offer_lookup[23*p +: 23] = {tile[24:14], row, tile[5:2]};
  end

  logic [8*23-1:0] touch_lookup;

  for (genvar p = 0; p < 8; p++) begin : g_touch_lookup
    logic [18:0] line;
    logic [7:0]  row;

    assign line = touch_line[19*p +: 19];

    for (genvar i = 0; i < 8; i++) begin : g_row
      assign row[i] = line[i] ^ line[15-i];
    end

    assign touch_lookup[23*p +: 23] = {line[18:8], row, 4'd0};
  end

  // PUSH DATA
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      push_valid[b] = (bank_request[b] != 8'd0);
      push_touch[b] = 1'b0;
      push_direct[b] = 1'b0;
      push_port[3*b +: 3] = 3'd0;
      push_slot[3*b +: 3] = 3'd0;
      push_lookup[23*b +: 23] = '0;
      push_payload[PAYLOAD_BITS*b +: PAYLOAD_BITS] = '0;
      for (int p = 0; p < 8; p++) begin
        if (grant[b][p]) begin
          push_direct[b] = push_direct[b] | offer_direct[p];
          push_port[3*b +: 3] = push_port[3*b +: 3] | 3'(p);
          push_slot[3*b +: 3] = push_slot[3*b +: 3] | offer_slot[3*p +: 3];
          push_lookup[23*b +: 23] = push_lookup[23*b +: 23] | offer_lookup[23*p +: 23];
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (grant[b][p]) begin
          push_payload[PAYLOAD_BITS*b +: PAYLOAD_BITS] = push_payload[PAYLOAD_BITS*b +: PAYLOAD_BITS] | offer_payload[PAYLOAD_BITS*p +: PAYLOAD_BITS];
        end
      end
    end

    if (touch_grant != 8'd0) begin
      push_valid[0] = 1'b1;
      push_touch[0] = 1'b1;
      for (int p = 0; p < 8; p++) begin
        if (touch_grant[p]) begin
          push_lookup[22:0] = push_lookup[22:0] | touch_lookup[23*p +: 23];
        end
      end
    end
  end

endmodule
