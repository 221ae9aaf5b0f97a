// Two tile buffers that find each row's bit offset and cut out one row window at a time.
module rfc_lane_rd_unpack
  import rfc_pkg::*;
#(
  parameter int WINDOW_BITS = WIDTH_FIELD_BITS + ROW_SAMPLES * (SAMPLE_BITS + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // LOADER
  output logic [1:0]             buffer_busy,
  input  logic                   load_start,
  input  logic                   load_target,
  input  logic                   load_empty,
  input  logic                   land_valid,
  input  logic                   land_target,
  input  logic [1:0]             land_slot,
  input  logic                   land_error,
  input  logic [SECTOR_BITS-1:0] land_data,

  // ROW WINDOWS
  input  logic                   launch_allowed,
  output logic                   row_launch,
  output logic                   row_valid,
  output logic [WINDOW_BITS-1:0] row_window,
  output logic [1:0]             row_index,
  output logic [3:0]             row_width,      // raw width field, row 0 already limited
  output logic [STEP_BITS-1:0]   row_step,
  output logic [SAMPLE_BITS-1:0] row_first,
  output logic                   row_error
);

  // A lossless tile ends at bit 723, so no field ever reaches past it.
  localparam int TILE_BITS_USED = 724;
  localparam int OFFSET_BITS = 10;
  localparam int MAX_WIDTH = SAMPLE_BITS + 1;
  localparam int ROW0_FIELDS = HEADER_BITS + WIDTH_FIELD_BITS + SAMPLE_BITS;
  localparam int WIDTH2_REACH = 368;              // last bit of the row 2 width field, plus one
  localparam logic [2:0] AGE_ROW0 = 3'd3;

  function automatic logic [3:0] limit_width(input logic [3:0] width);
    limit_width = (width > 4'(MAX_WIDTH)) ? 4'(MAX_WIDTH) : width;
  endfunction

  // TILE STATE
  logic [TILE_BITS_USED-1:0] tile_bits [2];
  logic [1:0]                holding;
  logic [2:0]                tile_age [2];
  logic                      tile_error [2];
  logic [STEP_BITS-1:0]      tile_step [2];
  logic [SAMPLE_BITS-1:0]    tile_first [2];
  logic [3:0]                tile_width0 [2];
  logic [3:0]                tile_width2 [2];
  logic [OFFSET_BITS-1:0]    tile_offset [2][4];

  logic       active;
  logic [1:0] row_next;
  logic       launch_last;

  assign launch_last = row_launch && (row_next == 2'd3);
  assign buffer_busy = holding;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic starting;
    logic landing;
    logic [3:0] width0;
    logic [OFFSET_BITS-1:0] offset1;
    logic [3:0] width1;
    logic [WIDTH2_REACH-1:0] low_bits;
    logic [3:0] width2_field;

    assign starting = load_start && (load_target == 1'(buffer));
    assign landing = land_valid && (land_target == 1'(buffer));

    // BUFFER STATE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        holding[buffer] <= 1'b0;
        tile_age[buffer] <= 3'd7;
      end else begin
        if (starting) begin
          holding[buffer] <= 1'b1;
        end else if (launch_last && (active == 1'(buffer))) begin
          holding[buffer] <= 1'b0;
        end
        if (starting) begin
          tile_age[buffer] <= 3'd0;
        end else if (tile_age[buffer] != 3'd7) begin
          tile_age[buffer] <= tile_age[buffer] + 3'd1;
        end
      end
    end

    // SECTOR LANDING
    // Slots that no sector reaches stay zero, so fields past the read sectors decode as zero.
    always_ff @(posedge clk) begin
      if (starting) begin
        tile_bits[buffer] <= '0;
      end else if (landing) begin
        case (land_slot)
          2'd0: tile_bits[buffer][SECTOR_BITS-1:0] <= land_data;
          2'd1: tile_bits[buffer][2*SECTOR_BITS-1:SECTOR_BITS] <= land_data;
          default: tile_bits[buffer][TILE_BITS_USED-1:2*SECTOR_BITS] <= land_data[TILE_BITS_USED-2*SECTOR_BITS-1:0];
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (starting) begin
        tile_error[buffer] <= load_empty;
      end else if (landing && land_error) begin
        tile_error[buffer] <= 1'b1;
      end
    end

    // ROW OFFSETS
    // Row 0 is cut at 15 - W0 so that its fields sit where a row's fields sit after a width field.
    assign width0 = limit_width(tile_bits[buffer][8:5]);
    assign offset1 = OFFSET_BITS'(ROW0_FIELDS) + OFFSET_BITS'(width0) * OFFSET_BITS'(ROW_SAMPLES - 1);

    always_comb begin
      width1 = 4'd0;
      for (int width = 0; width <= MAX_WIDTH; width++) begin
        if (width0 == 4'(width)) begin
          width1 = tile_bits[buffer][ROW0_FIELDS + width * (ROW_SAMPLES - 1) +: 4];
        end
      end
      width1 = limit_width(width1);
    end

    assign low_bits = tile_bits[buffer][WIDTH2_REACH-1:0];
    assign width2_field = 4'(low_bits >> tile_offset[buffer][2]);

    always_ff @(posedge clk) begin
      if (tile_age[buffer] == 3'd2) begin
        tile_step[buffer] <= tile_bits[buffer][2:0];
        tile_first[buffer] <= tile_bits[buffer][HEADER_BITS+WIDTH_FIELD_BITS +: SAMPLE_BITS];
        tile_width0[buffer] <= width0;
        tile_offset[buffer][0] <= OFFSET_BITS'(ROW0_FIELDS - WIDTH_FIELD_BITS) - OFFSET_BITS'(width0);
        tile_offset[buffer][1] <= offset1;
        tile_offset[buffer][2] <= offset1 + OFFSET_BITS'(WIDTH_FIELD_BITS) + OFFSET_BITS'({width1, 4'b0000});
      end
      if (tile_age[buffer] == 3'd3) begin
        tile_width2[buffer] <= limit_width(width2_field);
      end
      if (tile_age[buffer] == 3'd4) begin
        tile_offset[buffer][3] <= tile_offset[buffer][2] + OFFSET_BITS'(WIDTH_FIELD_BITS) + OFFSET_BITS'({tile_width2[buffer], 4'b0000});
      end
    end
  end

  // ROW LAUNCH
  // A tile's rows may start once its first sector has landed and the row 0 offsets are known.
  // The later sectors and offsets are always ready before the later rows reach them.
  assign row_launch = holding[active] && (tile_age[active] >= AGE_ROW0) && launch_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      row_next <= 2'd0;
    end else if (row_launch) begin
      row_next <= row_next + 2'd1;
      if (row_next == 2'd3) begin
        active <= !active;
      end
    end
  end

  // LAUNCH REGISTERS
  logic                   cut_valid;
  logic                   cut_buffer;
  logic [1:0]             cut_row;
  logic [OFFSET_BITS-1:0] cut_offset;
  logic [STEP_BITS-1:0]   cut_step;
  logic [SAMPLE_BITS-1:0] cut_first;
  logic [3:0]             cut_width0;
  logic                   cut_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= row_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (row_launch) begin
      cut_buffer <= active;
      cut_row <= row_next;
      cut_offset <= tile_offset[active][row_next];
      cut_step <= tile_step[active];
      cut_first <= tile_first[active];
      cut_width0 <= tile_width0[active];
      cut_error <= tile_error[active];
    end
  end

  // ROW WINDOW
  logic [TILE_BITS_USED-1:0] cut_source;
  logic [WINDOW_BITS-1:0]    cut_shifted;

  assign cut_source = cut_buffer ? tile_bits[1] : tile_bits[0];
  assign cut_shifted = WINDOW_BITS'(cut_source >> cut_offset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= cut_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cut_valid) begin
      row_window <= cut_shifted;
      row_index <= cut_row;
      row_width <= (cut_row == 2'd0) ? cut_width0 : cut_shifted[3:0];
      row_step <= cut_step;
      row_first <= cut_first;
      row_error <= cut_error;
    end
  end

endmodule
