// Scan shift simulation of the rate partition's stitched netlist.
`timescale 1ps / 1ps

module rfc_rate_scan_tb;

  import rfc_pkg::*;

  // Functional inputs stay open, because the shift path must not depend on them.
  logic                   clock;
  logic [RATE_CHAINS-1:0] scan_in;
  logic [RATE_CHAINS-1:0] scan_out;

  rfc_rate dut (
    .clk       (clock),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_check #(.CHAINS(RATE_CHAINS), .LEVEL("rfc_rate")) u_check (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
