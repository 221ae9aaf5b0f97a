// AXI output channel register with a skid entry, clocked through a gate that the ready pin opens.
module rfc_top_port_register #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] CLEARED = '0       // bits of out_data that are low in reset and while empty
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,           // reset AND of the valid pin
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             valid;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic [WIDTH-1:0] next_data;
  logic             out_free;
  logic             out_clk;

  assign out_free = !valid || out_ready;
  assign push_ready = !skid_valid;
  assign out_valid = valid && port_rst_n;

  // SKID ENTRY
  // The entry follows push_data whenever it is empty, so that its enable waits for neither the push nor the
  // ready pin. A push that the output register does not take is then already held here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !out_free && (skid_valid || push);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= push_data;
    end
  end

  // OUTPUT REGISTER
  // The ready pin reaches only this gate and the skid flag, never the enables of the data flops.
  rfc_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_free || !rst_n),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  assign next_data = skid_valid ? skid_data : push_data;

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= skid_valid || push;
    end
  end

  // The cleared bits also stay low while the register holds no word, since it is clocked whenever it is empty.
  always_ff @(posedge out_clk) begin
    out_data <= rst_n && (skid_valid || push) ? next_data : next_data & ~CLEARED;
  end

  // The sender pushes only while the skid entry is free.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || !skid_valid);
    end
  end

endmodule
