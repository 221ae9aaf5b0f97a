// Flip-flop FIFO with a clock gate for each entry and a registered head word.
module rfc_top_gated_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4                        // words held, the head register included
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int ENTRIES = DEPTH - 1;
  localparam int FILL_BITS = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0][WIDTH-1:0] masked;          // each entry's word where it is the oldest, else zero
  logic [ENTRIES-1:0]   write_select;            // one-hot: entry of the next push
  logic [ENTRIES-1:0]   read_select;             // one-hot: oldest entry
  logic [FILL_BITS-1:0] fill;                    // words in the entries
  logic [ENTRIES-1:0]   write_next;
  logic [ENTRIES-1:0]   read_next;
  logic [WIDTH-1:0]     oldest;
  logic                 head_load;
  logic                 head_clk;

  // ENTRIES
  // A push clocks only its own entry, so the write data need no select in front of the flops.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    rfc_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_select[index]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign masked[index] = word & {WIDTH{read_select[index]}};
  end

  always_comb begin
    oldest = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      oldest |= masked[index];
    end
  end

  // HEAD REGISTER
  // The oldest entry moves into the head as soon as the head is free or popped.
  assign head_load = (!head_valid || pop) && fill != '0;

  rfc_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= oldest;
  end

  // POINTERS
  if (ENTRIES == 1) begin : g_single
    assign write_next = write_select;
    assign read_next = read_select;
  end else begin : g_ring
    assign write_next = {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
    assign read_next = {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= ENTRIES'(1);
      read_select <= ENTRIES'(1);
      fill <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_select <= write_next;
      end
      if (head_load) begin
        read_select <= read_next;
      end
      fill <= fill + FILL_BITS'(push) - FILL_BITS'(head_load);
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // Senders are credited, so a push never finds the FIFO full.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || head_load || fill != FILL_BITS'(ENTRIES));
      assert (!pop || head_valid);
    end
  end

endmodule
