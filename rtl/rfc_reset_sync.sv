// Reset synchronizer: asserts at once, releases after two clock edges.
module rfc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // TEST BYPASS
  // Kit cells, so that synthesis keeps the bypass apart from the gates behind it. Mapped freely, the mux became a
  // gate with a consensus term through which the pin's reset reached the synchronized reset's loads in functional
  // mode, and the crossing check took that for an unsynchronized reset path. The inverting gate takes the second
  // stage's inverted output straight from the flop, which keeps the handshake outputs' reset path one stage short.
  logic functional_mode;
  logic reset;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  INVx1_ASAP7_75t_R u_reset_inverter (
    .A (rst_n),
    .Y (reset)
  );

  OAI22x1_ASAP7_75t_R u_bypass (
    .A1 (functional_mode),
    .A2 (reset),
    .B1 (test_mode),
    .B2 (~second_stage),
    .Y  (rst_sync_n)
  );

endmodule
