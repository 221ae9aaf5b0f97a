// Flip-flop FIFO with the head word read combinationally.
module rfc_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [COUNT_BITS-1:0]       count;

  // STORAGE
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && write_pointer == POINTER_BITS'(index)) begin
        entry[index] <= push_data;
      end
    end
  end

  always_comb begin
    head_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data |= entry[index] & {WIDTH{read_pointer == POINTER_BITS'(index)}};
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign head_valid = count != '0;

  // Senders are credited, so a push never finds the FIFO full.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || pop || count != COUNT_BITS'(DEPTH));
      assert (!pop || count != '0);
    end
  end

endmodule
