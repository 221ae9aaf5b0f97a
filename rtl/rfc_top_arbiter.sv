// Round-robin arbiter over five request queues, with an issue register that holds the granted request.
module rfc_top_arbiter #(
  parameter int REQUESTERS = 5,
  parameter int WIDTH = 34                       // request word of a queue head
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [REQUESTERS-1:0]                head_valid,
  input  logic [REQUESTERS-1:0][WIDTH-1:0]     head_data,
  output logic [REQUESTERS-1:0]                grant,            // pops the granted queue
  input  logic                                 issue_ready,      // the held request may leave this cycle
  output logic [2:0]                           issue_owner,
  output logic [WIDTH-1:0]                     issue_data,
  output logic                                 issue_fire
);

  logic [2:0]       last_granted;
  logic             issue_valid;
  logic             issue_free;
  logic [WIDTH-1:0] selected;

  // The request vector is doubled so that the search after the last grant never wraps.
  function automatic logic [REQUESTERS-1:0] round_robin(
    input logic [REQUESTERS-1:0] request,
    input logic [2:0]            last
  );
    logic [2*REQUESTERS-1:0] doubled;
    logic [2*REQUESTERS-1:0] found_grant;
    logic                    found;
    doubled = {request, request};
    found_grant = '0;
    found = 1'b0;
    for (int position = 1; position < 2 * REQUESTERS; position++) begin
      if (!found && position > int'(last) && doubled[position]) begin
        found_grant[position] = 1'b1;
        found = 1'b1;
      end
    end
    return found_grant[REQUESTERS-1:0] | found_grant[2*REQUESTERS-1:REQUESTERS];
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

  // GRANT
  // A head moves into the issue register whenever the register is free or empties in the same cycle, so one
  // request a cycle passes. The grant selects the heads through an AND-OR, with no encoded index in the way.
  assign issue_fire = issue_valid && issue_ready;
  assign issue_free = !issue_valid || issue_ready;
  assign grant = issue_free ? round_robin(head_valid, last_granted) : '0;

  always_comb begin
    selected = '0;
    for (int requester = 0; requester < REQUESTERS; requester++) begin
      selected |= head_data[requester] & {WIDTH{grant[requester]}};
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      last_granted <= 3'(REQUESTERS - 1);
    end else begin
      if (issue_free) begin
        issue_valid <= grant != '0;
      end
      if (grant != '0) begin
        last_granted <= encode(grant);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant != '0) begin
      issue_owner <= encode(grant);
      issue_data <= selected;
    end
  end

endmodule
