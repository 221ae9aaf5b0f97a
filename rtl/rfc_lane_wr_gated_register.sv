// Register bank written through its own clock gate.
module rfc_lane_wr_gated_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic gated_clock;

  rfc_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    data_out <= data_in;
  end

endmodule
