// Pipeline of flip-flops that carries a narrow link along the corridor.
module rfc_top_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit RESET = 1'b1                     // clear on reset (valid bits); data needs none
) (
  input  logic             clk,
  input  logic [DEPTH-1:0] rst_n,                // reset of each stage, from the position where it lies
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    if (RESET && !rst_n[0]) begin
      stage[0] <= '0;
    end else begin
      stage[0] <= in;
    end
    for (int index = 1; index < DEPTH; index++) begin
      if (RESET && !rst_n[index]) begin
        stage[index] <= '0;
      end else begin
        stage[index] <= stage[index-1];
      end
    end
  end

  assign out = stage[DEPTH-1];

endmodule
