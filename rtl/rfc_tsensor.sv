// Thermal sensor macro, ports only; its views and model are in views/.
// The body is the analog team's, so the ports stay unconnected here.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
(* blackbox *)
module rfc_tsensor (
  input  logic        clk,
  input  logic        en,
  input  logic [1:0]  chan,
  output logic [11:0] code,
  output logic        valid
);

endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
