// Field extraction, dequantization and row reconstruction behind the fabric read port.
module rfc_lane_rd_rebuild
  import rfc_pkg::*;
#(
  parameter int WINDOW_BITS = WIDTH_FIELD_BITS + ROW_SAMPLES * (SAMPLE_BITS + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fabric_reset_n,  // gates the fabric handshake
  input  logic                   scan_en,

  // ROW WINDOWS
  output logic                   launch_allowed,
  input  logic                   row_launch,
  input  logic                   row_valid,
  input  logic [WINDOW_BITS-1:0] row_window,
  input  logic [1:0]             row_index,
  input  logic [SAMPLE_BITS:0]   row_widths,
  input  logic [STEP_BITS-1:0]   row_step,
  input  logic [SAMPLE_BITS-1:0] row_first,
  input  logic                   row_error,

  // FABRIC READ DATA
  output logic                   rd_valid,
  input  logic                   rd_ready,
  output logic [ROW_BITS-1:0]    rd_pixels,
  output logic                   rd_last,
  output logic                   rd_error
);

  localparam int PHASES = ROW_SAMPLES / LANE_PIXELS;
  localparam int PHASE_BITS = (PHASES > 1) ? $clog2(PHASES) : 1;
  localparam int MAX_WIDTH = SAMPLE_BITS + 1;
  localparam int RESIDUAL_BITS = SAMPLE_BITS + 1;
  localparam int DEQUANT_BITS = RESIDUAL_BITS + 4;
  localparam int SUM_BITS = DEQUANT_BITS + 1;
  localparam int FIFO_DEPTH = 5;
  localparam int FIFO_INDEX = $clog2(FIFO_DEPTH);
  localparam int QUEUE_ENTRY_BITS = ROW_BITS + 2;
  localparam int SAMPLE_MAX = (1 << SAMPLE_BITS) - 1;

  // PHASE OF THE ROW
  logic                  fold_valid;
  logic [PHASE_BITS-1:0] fold_phase;

  if (PHASES > 1) begin : two_phases
    assign fold_valid = row_valid || (fold_phase != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fold_phase <= '0;
      end else if (fold_valid) begin
        fold_phase <= (fold_phase == PHASE_BITS'(PHASES - 1)) ? '0 : fold_phase + 1'b1;
      end
    end
  end else begin : one_phase
    assign fold_valid = row_valid;
    assign fold_phase = '0;
  end

  // FIELD EXTRACTION
  logic [LANE_PIXELS-1:0][RESIDUAL_BITS-1:0] residual;
  logic [LANE_PIXELS-1:0][DEQUANT_BITS-1:0]  dequant;

  // Each field is picked by one term per width and phase, so the select is a flat AND-OR.
  always_comb begin
    for (int sample = 0; sample < LANE_PIXELS; sample++) begin
      residual[sample] = '0;
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int field_width = 1; field_width <= MAX_WIDTH; field_width++) begin
          logic [RESIDUAL_BITS-1:0] field;
          logic [RESIDUAL_BITS-1:0] extended;
          logic                     chosen;
          field = row_window[WIDTH_FIELD_BITS + (phase * LANE_PIXELS + sample) * field_width +: RESIDUAL_BITS];
          for (int bit_index = 0; bit_index < RESIDUAL_BITS; bit_index++) begin
            extended[bit_index] = (bit_index < field_width) ? field[bit_index] : field[field_width - 1];
          end
          chosen = row_widths[field_width - 1] && (fold_phase == PHASE_BITS'(phase));
          // Sample 0 of row 0 is the exact first sample, not a field.
          if ((phase * LANE_PIXELS + sample) == 0) begin
            chosen = chosen && (row_index != 2'd0);
          end
          residual[sample] = residual[sample] | ({RESIDUAL_BITS{chosen}} & extended);
        end
      end
      dequant[sample] = DEQUANT_BITS'(signed'(residual[sample])) <<< row_step;
    end
  end

  // DEQUANTIZED ROW
  logic                                      part_valid;
  logic [PHASE_BITS-1:0]                     part_phase;
  logic                                      part_row0;
  logic                                      part_last;
  logic [SAMPLE_BITS-1:0]                    part_first;
  logic                                      part_error;
  logic [LANE_PIXELS-1:0][DEQUANT_BITS-1:0]  part_values;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= fold_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fold_valid) begin
      part_row0 <= row_index == 2'd0;
      part_last <= row_index == 2'd3;
      part_first <= row_first;
      part_error <= row_error;
      part_values <= dequant;
    end
  end

  if (PHASES > 1) begin : part_phases
    always_ff @(posedge clk) begin
      if (fold_valid) begin
        part_phase <= fold_phase;
      end
    end
  end else begin : one_part
    assign part_phase = '0;
  end

  // RECONSTRUCTION
  logic [ROW_SAMPLES-1:0][SAMPLE_BITS-1:0]  rebuilt;
  logic [LANE_PIXELS-1:0][SAMPLE_BITS-1:0]  rebuilt_next;

  always_comb begin
    for (int sample = 0; sample < LANE_PIXELS; sample++) begin
      logic [SAMPLE_BITS-1:0]     predicted;
      logic signed [SUM_BITS-1:0] sum;
      predicted = part_row0 ? part_first : rebuilt[int'(part_phase) * LANE_PIXELS + sample];
      sum = signed'(SUM_BITS'(predicted)) + SUM_BITS'(signed'(part_values[sample]));
      if (sum < 0) begin
        rebuilt_next[sample] = '0;
      end else if (sum > SUM_BITS'(SAMPLE_MAX)) begin
        rebuilt_next[sample] = SAMPLE_BITS'(SAMPLE_MAX);
      end else begin
        rebuilt_next[sample] = sum[SAMPLE_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      rebuilt[int'(part_phase) * LANE_PIXELS +: LANE_PIXELS] <= rebuilt_next;
    end
  end

  // ROW QUEUE
  logic                  row_done;
  logic [ROW_BITS-1:0]   row_out;
  logic [QUEUE_ENTRY_BITS-1:0] queue_rows [FIFO_DEPTH];
  logic [FIFO_INDEX-1:0] queue_write;
  logic                  queue_write_lap;
  logic [FIFO_INDEX-1:0] queue_read;
  logic                  queue_read_lap;
  logic                  queue_filled;

  assign row_done = part_valid && (part_phase == PHASE_BITS'(PHASES - 1));

  // The last part of a row joins the parts rebuilt before it.
  always_comb begin
    row_out = rebuilt;
    row_out[(ROW_SAMPLES-LANE_PIXELS)*SAMPLE_BITS +: LANE_PIXELS*SAMPLE_BITS] = rebuilt_next;
  end

  always_ff @(posedge clk) begin
    if (row_done) begin
      queue_rows[queue_write] <= {part_error, part_last, row_out};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_write_lap <= 1'b0;
    end else if (row_done) begin
      if (queue_write == FIFO_INDEX'(FIFO_DEPTH - 1)) begin
        queue_write <= '0;
        queue_write_lap <= !queue_write_lap;
      end else begin
        queue_write <= queue_write + 1'b1;
      end
    end
  end

  assign queue_filled = (queue_write != queue_read) || (queue_write_lap != queue_read_lap);

  // OUTPUT REGISTER
  // rd_ready is seen only by the clock gate of this register, so the handshake completes at
  // full rate while the pin drives a single gate.
  logic out_valid;
  logic out_enable;
  logic out_clk;

  assign out_enable = rd_ready || !out_valid || !rst_n;

  rfc_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_enable),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      queue_read <= '0;
      queue_read_lap <= 1'b0;
    end else begin
      out_valid <= queue_filled;
      if (queue_filled) begin
        if (queue_read == FIFO_INDEX'(FIFO_DEPTH - 1)) begin
          queue_read <= '0;
          queue_read_lap <= !queue_read_lap;
        end else begin
          queue_read <= queue_read + 1'b1;
        end
      end
    end
  end

  // The flags are reset so that no control output is unknown before the first row.
  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      rd_error <= 1'b0;
      rd_last <= 1'b0;
    end else if (queue_filled) begin
      {rd_error, rd_last} <= queue_rows[queue_read][ROW_BITS+1:ROW_BITS];
    end
  end

  always_ff @(posedge out_clk) begin
    if (queue_filled) begin
      rd_pixels <= queue_rows[queue_read][ROW_BITS-1:0];
    end
  end

  assign rd_valid = out_valid && fabric_reset_n;

  // LAUNCH CREDITS
  // A credit is a queue entry, taken at launch and given back when the output register takes the row.
  logic [FIFO_INDEX-1:0] seen_read;
  logic                  seen_read_lap;
  logic                  popped;
  logic [FIFO_INDEX-1:0] credits;
  logic                  launch_gap;

  assign popped = (seen_read != queue_read) || (seen_read_lap != queue_read_lap);
  assign launch_allowed = ((credits != '0) || popped) && !launch_gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_read <= '0;
      seen_read_lap <= 1'b0;
      credits <= FIFO_INDEX'(FIFO_DEPTH);
    end else begin
      seen_read <= queue_read;
      seen_read_lap <= queue_read_lap;
      credits <= credits - FIFO_INDEX'(row_launch) + FIFO_INDEX'(popped);
    end
  end

  // A row of two parts holds the next launch back by one cycle.
  if (PHASES > 1) begin : launch_spacing
    logic [PHASE_BITS-1:0] gap_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gap_count <= '0;
      end else if (row_launch) begin
        gap_count <= PHASE_BITS'(PHASES - 1);
      end else if (gap_count != '0) begin
        gap_count <= gap_count - 1'b1;
      end
    end

    assign launch_gap = gap_count != '0;
  end else begin : no_spacing
    assign launch_gap = 1'b0;
  end

endmodule
