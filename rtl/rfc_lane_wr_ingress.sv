// Fabric write port with tile framing and staging admission.
module rfc_lane_wr_ingress
  import rfc_pkg::*;
#(
  parameter int STAGE_TILES = 8,
  parameter int STAGE_INDEX_BITS = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                fabric_reset_n,  // gates the fabric handshake
  input  logic                                link_reset_n,    // gates the link handshakes
  input  logic                                lane_enable,

  // FABRIC
  input  logic                                wr_valid,
  output logic                                wr_ready,
  input  logic [ROW_BITS-1:0]                 wr_pixels,
  input  logic                                wr_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_BITS-1:0]                wr_addr,         // bits 6 to 0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [STREAM_BITS-1:0]              wr_stream,
  output logic                                frame_error,

  // STAGING
  output logic                                row_write,
  output logic [STAGE_INDEX_BITS-1:0]         row_entry,
  output logic [1:0]                          row_index,
  output logic [ROW_BITS-1:0]                 row_pixels,
  output logic [TILE_BITS-1:0]                row_tile,
  output logic [STREAM_BITS-1:0]              row_stream,
  input  logic                                entry_release,

  // MEASUREMENT
  output logic                                beat_valid,
  output logic [1:0]                          beat_row,
  output logic                                beat_pass,
  output logic                                beat_end,
  output logic [STAGE_INDEX_BITS-1:0]         beat_entry,
  output logic [LANE_PIXELS*SAMPLE_BITS-1:0]  beat_pixels
);

  localparam int PASSES = ROW_SAMPLES / LANE_PIXELS;
  localparam int BEAT_BITS = LANE_PIXELS * SAMPLE_BITS;
  localparam int SLOT_BITS = 6;

  // INPUT REGISTERS
  logic                   ready_q;
  logic                   valid_q;
  logic                   offered_q;
  logic [ROW_BITS-1:0]    pixels_q;
  logic                   last_q;
  logic [TILE_BITS-1:0]   tile_q;
  logic [STREAM_BITS-1:0] stream_q;

  assign wr_ready = ready_q & fabric_reset_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      valid_q <= wr_valid;
      offered_q <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    pixels_q <= wr_pixels;
    last_q <= wr_last;
    tile_q <= wr_addr[ADDR_BITS-1 -: TILE_BITS];
    stream_q <= wr_stream;
  end

  // FRAMING
  logic                        accepted;
  logic                        keep;
  logic                        early_last;
  logic                        missing_last;
  logic                        complete;
  logic [1:0]                  row_q;
  logic [1:0]                  next_row;
  logic                        discard_q;
  logic [STAGE_INDEX_BITS-1:0] entry_q;
  logic [STAGE_INDEX_BITS:0]   staged_q;
  logic                        frame_error_q;

  assign accepted = valid_q & offered_q;
  assign keep = accepted & ~discard_q;
  assign early_last = keep & last_q & (row_q != 2'd3);
  assign missing_last = keep & ~last_q & (row_q == 2'd3);
  assign complete = keep & last_q & (row_q == 2'd3);

  always_comb begin
    next_row = row_q;
    if (early_last || missing_last || complete) begin
      next_row = 2'd0;
    end else if (keep) begin
      next_row = row_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_q <= 2'd0;
      discard_q <= 1'b0;
      entry_q <= '0;
      staged_q <= '0;
      frame_error_q <= 1'b0;
    end else begin
      frame_error_q <= early_last | missing_last;

      if (accepted && discard_q && last_q) begin
        discard_q <= 1'b0;
      end else if (missing_last) begin
        discard_q <= 1'b1;
      end

      row_q <= next_row;

      if (complete) begin
        entry_q <= (entry_q == STAGE_INDEX_BITS'(STAGE_TILES - 1)) ? '0 : entry_q + 1'b1;
      end

      staged_q <= staged_q + (STAGE_INDEX_BITS+1)'(complete) - (STAGE_INDEX_BITS+1)'(entry_release);
    end
  end

  assign frame_error = frame_error_q & link_reset_n;

  // ADMISSION
  // Ready leaves a flop, so a row may be in the input register and one more at
  // the pins before the flop sees either. Both are counted as taken.
  logic [SLOT_BITS-1:0] free_slots;
  logic [SLOT_BITS-1:0] needed_slots;

  assign free_slots = SLOT_BITS'(TILE_ROWS * STAGE_TILES) - SLOT_BITS'(TILE_ROWS) * SLOT_BITS'(staged_q) - SLOT_BITS'(row_q);
  assign needed_slots = SLOT_BITS'(1) + SLOT_BITS'(accepted) + SLOT_BITS'(ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= lane_enable && (free_slots >= needed_slots) && (PASSES == 1 || !ready_q);
    end
  end

  // STAGING WRITE
  assign row_write = keep;
  assign row_entry = entry_q;
  assign row_index = row_q;
  assign row_pixels = pixels_q;
  assign row_tile = tile_q;
  assign row_stream = stream_q;

  // BEATS
  if (PASSES == 1) begin : single_pass
    assign beat_valid = keep;
    assign beat_row = row_q;
    assign beat_pass = 1'b0;
    assign beat_end = complete;
    assign beat_entry = entry_q;
    assign beat_pixels = pixels_q;
  end else begin : double_pass
    logic                        second_valid_q;
    logic [1:0]                  second_row_q;
    logic                        second_end_q;
    logic [STAGE_INDEX_BITS-1:0] second_entry_q;
    logic [BEAT_BITS-1:0]        second_pixels_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        second_valid_q <= 1'b0;
      end else begin
        second_valid_q <= keep;
      end
    end

    always_ff @(posedge clk) begin
      if (keep) begin
        second_row_q <= row_q;
        second_end_q <= complete;
        second_entry_q <= entry_q;
        second_pixels_q <= pixels_q[BEAT_BITS +: BEAT_BITS];
      end
    end

    assign beat_valid = keep | second_valid_q;
    assign beat_row = second_valid_q ? second_row_q : row_q;
    assign beat_pass = second_valid_q;
    assign beat_end = second_valid_q & second_end_q;
    assign beat_entry = second_valid_q ? second_entry_q : entry_q;
    assign beat_pixels = second_valid_q ? second_pixels_q : pixels_q[BEAT_BITS-1:0];
  end

endmodule
