// Behavioural model of the thermal sensor, with the pins of its LEF.
module rfc_tsensor (
  input  logic        clk,
  input  logic        en,
  input  logic [1:0]  chan,
  output logic [11:0] code,
  output logic        valid
);

  logic [2:0] phase;                             // clocks into the running conversion
  logic [3:0] sample;                            // conversions since enable

  // CONVERSION
  // One code every eight clocks while enabled; outputs move only at clock edges.
  always_ff @(posedge clk) begin
    if (!en) begin
      phase <= '0;
      sample <= '0;
      code <= '0;
      valid <= 1'b0;
    end else begin
      phase <= phase + 3'd1;
      valid <= phase == 3'd7;
      if (phase == 3'd7) begin
        code <= 12'h800 + {6'd0, chan, 4'd0} + {8'd0, sample};
        sample <= sample + 4'd1;
      end
    end
  end

endmodule
