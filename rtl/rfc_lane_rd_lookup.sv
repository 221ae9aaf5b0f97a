// Looks up, reserves and requests the tiles of read requests in acceptance order.
module rfc_lane_rd_lookup
  import rfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fabric_reset_n,  // gates the fabric handshake
  input  logic                   link_reset_n,    // gates the link handshakes
  input  logic                   lane_enable,

  // FABRIC REQUEST
  input  logic                   rd_req_valid,
  output logic                   rd_req_ready,
  // Address bits 6 to 0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_BITS-1:0]   rd_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [STREAM_BITS-1:0] rd_req_stream,

  // METADATA LOOKUP
  output logic                   mr_req_valid,
  output logic [TILE_BITS-1:0]   mr_req_tile,
  output logic [STREAM_BITS-1:0] mr_req_stream,
  input  logic                   mr_rsp_valid,
  input  logic [1:0]             mr_rsp_sectors,

  // AXI READ REQUEST
  output logic                   sr_ar_valid,
  output logic [TILE_BITS-1:0]   sr_ar_tile,
  output logic [1:0]             sr_ar_len,
  input  logic                   sr_ar_credit,

  // DECODE ORDER
  output logic                   tile_valid,
  output logic [1:0]             tile_sectors,    // 0 for a tile never written
  input  logic                   tile_pop,
  input  logic                   sector_read      // one reserved sector left the buffer
);

  localparam int TABLE_DEPTH = 16;
  localparam int TABLE_INDEX = $clog2(TABLE_DEPTH);
  localparam int ORDER_DEPTH = 32;
  localparam int ORDER_INDEX = $clog2(ORDER_DEPTH);
  localparam int BUFFER_SECTORS = 64;
  localparam int FREE_BITS = $clog2(BUFFER_SECTORS) + 1;
  localparam int LOW_ADDR_BITS = ADDR_BITS - TILE_BITS;

  // INPUT REGISTERS
  logic                   request_valid;
  logic                   request_open;
  logic [TILE_BITS-1:0]   request_tile;
  logic [STREAM_BITS-1:0] request_stream;
  logic                   answer_valid;
  logic [1:0]             answer_sectors;
  logic                   ar_returned;
  logic                   ready_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_open <= 1'b0;
      answer_valid <= 1'b0;
      ar_returned <= 1'b0;
    end else begin
      request_valid <= rd_req_valid;
      request_open <= ready_state;
      answer_valid <= mr_rsp_valid;
      ar_returned <= sr_ar_credit;
    end
  end

  always_ff @(posedge clk) begin
    request_tile <= rd_req_addr[ADDR_BITS-1:LOW_ADDR_BITS];
    request_stream <= rd_req_stream;
    answer_sectors <= mr_rsp_sectors;
  end

  logic accepted;
  assign accepted = request_valid && request_open;

  // REQUEST TABLE
  logic [TILE_BITS-1:0]   table_tile [TABLE_DEPTH];
  logic [STREAM_BITS-1:0] table_stream [TABLE_DEPTH];
  logic [1:0]             table_sectors [TABLE_DEPTH];
  logic [TABLE_INDEX:0]   alloc_ptr;
  logic [TABLE_INDEX:0]   lookup_ptr;
  logic [TABLE_INDEX:0]   answer_ptr;
  logic [TABLE_INDEX:0]   issue_ptr;

  always_ff @(posedge clk) begin
    if (accepted) begin
      table_tile[alloc_ptr[TABLE_INDEX-1:0]] <= request_tile;
      table_stream[alloc_ptr[TABLE_INDEX-1:0]] <= request_stream;
    end
    if (answer_valid) begin
      table_sectors[answer_ptr[TABLE_INDEX-1:0]] <= answer_sectors;
    end
  end

  // METADATA LOOKUP ISSUE
  logic [3:0] lookup_credits;
  logic       lookup_go;
  logic       lookup_issued;

  assign lookup_go = (lookup_ptr != alloc_ptr) && (lookup_credits != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_credits <= 4'(META_CREDITS);
      lookup_issued <= 1'b0;
    end else begin
      lookup_credits <= lookup_credits - 4'(lookup_go) + 4'(answer_valid);
      lookup_issued <= lookup_go;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_go) begin
      mr_req_tile <= table_tile[lookup_ptr[TABLE_INDEX-1:0]];
      mr_req_stream <= table_stream[lookup_ptr[TABLE_INDEX-1:0]];
    end
  end

  assign mr_req_valid = lookup_issued && link_reset_n;

  // ISSUE HEAD
  logic                 head_valid;
  logic [TILE_BITS-1:0] head_tile;
  logic [1:0]           head_sectors;
  logic                 head_take;
  logic                 issue_go;
  logic                 ar_go;
  logic                 space_fits;
  logic [FREE_BITS-1:0] free_sectors;
  logic [2:0]           ar_credits;
  logic                 order_room;

  always_comb begin
    case (head_sectors)
      2'd0: space_fits = 1'b1;
      2'd1: space_fits = free_sectors != '0;
      2'd2: space_fits = free_sectors >= FREE_BITS'(2);
      default: space_fits = free_sectors >= FREE_BITS'(3);
    endcase
  end

  // A tile waiting for space holds every later tile behind it, so reservation never reorders.
  assign issue_go = head_valid && order_room && ((head_sectors == 2'd0) || (space_fits && (ar_credits != 3'd0)));
  assign ar_go = issue_go && (head_sectors != 2'd0);
  assign head_take = (issue_ptr != answer_ptr) && (!head_valid || issue_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_take) begin
      head_valid <= 1'b1;
    end else if (issue_go) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      head_tile <= table_tile[issue_ptr[TABLE_INDEX-1:0]];
      head_sectors <= table_sectors[issue_ptr[TABLE_INDEX-1:0]];
    end
  end

  // TABLE POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      lookup_ptr <= '0;
      answer_ptr <= '0;
      issue_ptr <= '0;
    end else begin
      alloc_ptr <= alloc_ptr + (TABLE_INDEX+1)'(accepted);
      lookup_ptr <= lookup_ptr + (TABLE_INDEX+1)'(lookup_go);
      answer_ptr <= answer_ptr + (TABLE_INDEX+1)'(answer_valid);
      issue_ptr <= issue_ptr + (TABLE_INDEX+1)'(head_take);
    end
  end

  // FABRIC READY
  // The request pins are seen a cycle late, so room is kept for the transfer that may be
  // taking place now as well as for the one that the next ready allows.
  logic [TABLE_INDEX:0]   table_count;
  logic [TABLE_INDEX+1:0] table_claims;

  assign table_count = alloc_ptr - issue_ptr;
  assign table_claims = (TABLE_INDEX+2)'(table_count) + (TABLE_INDEX+2)'(accepted) + (TABLE_INDEX+2)'(ready_state);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_state <= 1'b0;
    end else begin
      ready_state <= lane_enable && (table_claims < (TABLE_INDEX+2)'(TABLE_DEPTH));
    end
  end

  assign rd_req_ready = ready_state && fabric_reset_n;

  // BUFFER SPACE AND AR CREDITS
  logic [FREE_BITS-1:0] reserved_now;
  logic                 ar_issued;

  assign reserved_now = ar_go ? FREE_BITS'(head_sectors) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_sectors <= FREE_BITS'(BUFFER_SECTORS);
      ar_credits <= 3'(AR_CREDITS);
      ar_issued <= 1'b0;
    end else begin
      free_sectors <= free_sectors + FREE_BITS'(sector_read) - reserved_now;
      ar_credits <= ar_credits - 3'(ar_go) + 3'(ar_returned);
      ar_issued <= ar_go;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_go) begin
      sr_ar_tile <= head_tile;
      sr_ar_len <= head_sectors - 2'd1;
    end
  end

  assign sr_ar_valid = ar_issued && link_reset_n;

  // DECODE ORDER QUEUE
  logic [1:0]           order_sectors [ORDER_DEPTH];
  logic [ORDER_INDEX:0] order_write;
  logic [ORDER_INDEX:0] order_read;

  always_ff @(posedge clk) begin
    if (issue_go) begin
      order_sectors[order_write[ORDER_INDEX-1:0]] <= head_sectors;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
    end else begin
      order_write <= order_write + (ORDER_INDEX+1)'(issue_go);
      order_read <= order_read + (ORDER_INDEX+1)'(tile_pop);
    end
  end

  assign order_room = (order_write[ORDER_INDEX-1:0] != order_read[ORDER_INDEX-1:0])
                   || (order_write[ORDER_INDEX] == order_read[ORDER_INDEX]);
  assign tile_valid = order_write != order_read;
  assign tile_sectors = order_sectors[order_read[ORDER_INDEX-1:0]];

endmodule
