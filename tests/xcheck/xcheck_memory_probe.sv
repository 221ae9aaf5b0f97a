// Reports whether a memory model's words are all unknown before any write.
module xcheck_memory_probe #(
  parameter int WORDS = 64,
  parameter int BITS = 64
) (
  input logic [BITS-1:0] words [WORDS]
);

  initial begin
    bit unwritten;

    // Sample after time zero, before the first clock edge can write.
    #1;
    unwritten = 1'b1;
    foreach (words[index]) begin
      if (words[index] !== {BITS{1'bx}}) begin
        unwritten = 1'b0;
      end
    end
    xcheck_pkg::memory_seen(unwritten);
  end

endmodule
