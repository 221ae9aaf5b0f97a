// Memory-port pressure flag with two thresholds and hysteresis.
module rfc_rate_pressure (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        press_wbeat,
  input  logic [7:0]  press_cong,
  input  logic [3:0]  decided_sectors,
  input  logic [10:0] press_on,
  input  logic [10:0] press_off,
  output logic        pressure,
  output logic [10:0] pressure_level   // the level that the thresholds are compared with, for PRESS_ON reads
);

  // PORT FLOPS
  logic       wbeat_q;
  logic [7:0] cong_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbeat_q <= 1'b0;
      cong_q <= 8'd0;
    end else begin
      wbeat_q <= press_wbeat;
      cong_q <= press_cong;
    end
  end

  // BACKLOG
  // A W beat is counted a cycle after its port flop, which sits at the pin, far from the sum.
  logic        wbeat_late;
  logic [3:0]  decided_q;
  logic [9:0]  backlog;
  logic [11:0] backlog_sum;

  assign backlog_sum = 12'(backlog) + 12'(decided_q) - 12'(wbeat_late);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbeat_late <= 1'b0;
      decided_q <= 4'd0;
      backlog <= 10'd0;
    end else begin
      wbeat_late <= wbeat_q;
      decided_q <= decided_sectors;
      if (backlog_sum[11]) begin
        backlog <= 10'd0;
      end else if (backlog_sum > 12'd1023) begin
        backlog <= 10'd1023;
      end else begin
        backlog <= backlog_sum[9:0];
      end
    end
  end

  // THRESHOLDS
  logic [10:0] level;
  logic        pressure_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= 11'd0;
      pressure_q <= 1'b0;
    end else begin
      level <= 11'(backlog) + 11'(cong_q);
      if (level >= press_on) begin
        pressure_q <= 1'b1;
      end else if (level < press_off) begin
        pressure_q <= 1'b0;
      end
    end
  end

  assign pressure = pressure_q;
  assign pressure_level = level;

endmodule
