// AXI address channel register with a skid entry, so that the ready pin drives no arbiter.
module rfc_top_request_out #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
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
  logic             out_free;

  assign out_valid = valid && rst_n;
  assign out_free = !valid || out_ready;
  assign push_ready = !skid_valid;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : push_data;
    end
    if (!out_free && push) begin
      skid_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || !skid_valid);
    end
  end

endmodule
