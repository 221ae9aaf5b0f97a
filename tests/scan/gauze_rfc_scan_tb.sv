// Scan shift simulation of the whole compressor, partitions included, through every chain at its pins.
`timescale 1ps / 1ps

module gauze_rfc_scan_tb;

  import rfc_pkg::*;

  // Both clock pins carry the scan clock in shift mode. Functional inputs stay open, because the shift path
  // must not depend on them.
  logic                   clock;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  gauze_rfc dut (
    .clk       (clock),
    .pclk      (clock),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_check #(.CHAINS(SCAN_CHAINS), .LEVEL("gauze_rfc")) u_check (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
