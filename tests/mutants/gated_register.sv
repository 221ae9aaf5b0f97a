// Gated register bank as the model checker sees it: the clock gate passes an edge when enable or scan_en was high.
module rfc_lane_wr_gated_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk) begin
    if (enable || scan_en) begin
      data_out <= data_in;
    end
  end

endmodule
