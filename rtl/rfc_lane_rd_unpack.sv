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
  output logic [SAMPLE_BITS:0]   row_widths,     // one-hot field width 1 to 11, none for width 0
  output logic [STEP_BITS-1:0]   row_step,       // 0 to 4
  output logic [SAMPLE_BITS-1:0] row_first,
  output logic                   row_error
);

  // A lossless tile ends at bit 723, so no field ever reaches past it.
  localparam int TILE_BITS_USED = 724;
  localparam int OFFSET_BITS = 10;
  localparam int MAX_WIDTH = SAMPLE_BITS + 1;
  localparam int ROW0_FIELDS = HEADER_BITS + WIDTH_FIELD_BITS + SAMPLE_BITS;
  localparam int WIDTH2_REACH = 368;              // last bit of the row 2 width field, plus one
  localparam int WIDTH2_FINE = 4;                 // offset bits of the row 2 width field taken in its second cycle
  localparam int WIDTH2_WINDOW = (1 << WIDTH2_FINE) + WIDTH_FIELD_BITS - 1;
  localparam int CUT_FINE = 5;                    // offset bits of a row window taken in the cut cycle
  localparam int CUT_WINDOW = WINDOW_BITS + (1 << CUT_FINE) - 1;
  localparam logic [2:0] AGE_ROW0 = 3'd3;
  localparam logic [STEP_BITS-1:0] MAX_STEP = 3'd4;

  function automatic logic [3:0] limit_width(input logic [3:0] width);
    limit_width = (width > 4'(MAX_WIDTH)) ? 4'(MAX_WIDTH) : width;
  endfunction

  function automatic logic [MAX_WIDTH-1:0] width_select(input logic [3:0] width);
    for (int field_width = 1; field_width <= MAX_WIDTH; field_width++) begin
      width_select[field_width - 1] = limit_width(width) == 4'(field_width);
    end
  endfunction

  // TILE STATE
  logic [TILE_BITS_USED-1:0] tile_bits [2];
  logic [1:0]                holding;
  logic [2:0]                tile_age [2];
  logic                      tile_error [2];
  logic [STEP_BITS-1:0]      tile_step [2];
  logic [SAMPLE_BITS-1:0]    tile_first [2];
  logic [MAX_WIDTH-1:0]      tile_widths0 [2];
  logic [WIDTH2_WINDOW-1:0]  tile_width2_window [2];
  logic [3:0]                tile_width2 [2];
  logic [OFFSET_BITS-1:0]    tile_offset [2][4];
  logic [OFFSET_BITS-1:0]    offset0_now [2];
  logic [OFFSET_BITS-1:0]    offset3_now [2];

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
    // The row 2 width field is cut out in two cycles, so the row 3 offset is ready at age 6, the
    // earliest age at which row 3 can launch.
    logic [OFFSET_BITS-1:0]   offset2;
    logic [WIDTH2_WINDOW-1:0] width2_window;

    assign width0 = limit_width(tile_bits[buffer][8:5]);
    assign offset0_now[buffer] = OFFSET_BITS'(ROW0_FIELDS - WIDTH_FIELD_BITS) - OFFSET_BITS'(width0);
    assign offset1 = OFFSET_BITS'(ROW0_FIELDS) + OFFSET_BITS'(width0) * OFFSET_BITS'(ROW_SAMPLES - 1);

    always_comb begin
      offset2 = '0;
      for (int width = 0; width <= MAX_WIDTH; width++) begin
        logic [3:0] width1;
        width1 = limit_width(tile_bits[buffer][ROW0_FIELDS + width * (ROW_SAMPLES - 1) +: 4]);
        if (width0 == 4'(width)) begin
          offset2 = OFFSET_BITS'(ROW0_FIELDS + width * (ROW_SAMPLES - 1) + WIDTH_FIELD_BITS) + OFFSET_BITS'({width1, 4'b0000});
        end
      end
    end

    assign low_bits = tile_bits[buffer][WIDTH2_REACH-1:0];
    assign width2_window = WIDTH2_WINDOW'(low_bits >> {tile_offset[buffer][2][OFFSET_BITS-1:WIDTH2_FINE], WIDTH2_FINE'(0)});
    assign width2_field = 4'(tile_width2_window[buffer] >> tile_offset[buffer][2][WIDTH2_FINE-1:0]);
    assign offset3_now[buffer] = tile_offset[buffer][2] + OFFSET_BITS'(WIDTH_FIELD_BITS) + OFFSET_BITS'({tile_width2[buffer], 4'b0000});

    always_ff @(posedge clk) begin
      if (tile_age[buffer] == 3'd2) begin
        tile_step[buffer] <= (tile_bits[buffer][2:0] > MAX_STEP) ? MAX_STEP : tile_bits[buffer][2:0];
        tile_first[buffer] <= tile_bits[buffer][HEADER_BITS+WIDTH_FIELD_BITS +: SAMPLE_BITS];
        tile_widths0[buffer] <= width_select(width0);
        tile_offset[buffer][0] <= offset0_now[buffer];
        tile_offset[buffer][1] <= offset1;
        tile_offset[buffer][2] <= offset2;
      end
      if (tile_age[buffer] == 3'd3) begin
        tile_width2_window[buffer] <= width2_window;
      end
      if (tile_age[buffer] == 3'd4) begin
        tile_width2[buffer] <= limit_width(width2_field);
      end
      if (tile_age[buffer] == 3'd5) begin
        tile_offset[buffer][3] <= offset3_now[buffer];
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

  // LAUNCH OFFSET
  // The offset of the row that launches next steers the whole tile, so it comes from a register of its
  // own. The register is loaded for the row and buffer of the next cycle. A row 0 or row 3 offset can be
  // needed in the cycle after it is written, so it is taken as it is written.
  logic                   next_active;
  logic [1:0]             next_row;
  logic [OFFSET_BITS-1:0] launch_offset;

  assign next_active = (row_launch && row_next == 2'd3) ? !active : active;
  assign next_row = row_launch ? row_next + 2'd1 : row_next;

  always_ff @(posedge clk) begin
    if (next_row == 2'd0 && tile_age[next_active] == 3'd2) begin
      launch_offset <= offset0_now[next_active];
    end else if (next_row == 2'd3 && tile_age[next_active] == 3'd5) begin
      launch_offset <= offset3_now[next_active];
    end else begin
      launch_offset <= tile_offset[next_active][next_row];
    end
  end

  // LAUNCH REGISTERS
  // The buffer is chosen and the window shifted by the coarse part of its offset at launch, so that the
  // cut cycle only shifts by the fine part. A row reads no sector that lands later than its launch.
  logic [TILE_BITS_USED-1:0] launch_source;
  logic                      cut_valid;
  logic [1:0]                cut_row;
  logic [CUT_WINDOW-1:0]     cut_window;
  logic [CUT_FINE-1:0]       cut_fine;
  logic [STEP_BITS-1:0]      cut_step;
  logic [SAMPLE_BITS-1:0]    cut_first;
  logic [MAX_WIDTH-1:0]      cut_widths0;
  logic                      cut_error;

  assign launch_source = active ? tile_bits[1] : tile_bits[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= row_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (row_launch) begin
      cut_row <= row_next;
      cut_window <= CUT_WINDOW'(launch_source >> {launch_offset[OFFSET_BITS-1:CUT_FINE], CUT_FINE'(0)});
      cut_fine <= launch_offset[CUT_FINE-1:0];
      cut_step <= tile_step[active];
      cut_first <= tile_first[active];
      cut_widths0 <= tile_widths0[active];
      cut_error <= tile_error[active];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && row_launch) begin
      assert (launch_offset == tile_offset[active][row_next]);
    end
  end

  // ROW WINDOW
  logic [WINDOW_BITS-1:0] cut_shifted;

  assign cut_shifted = WINDOW_BITS'(cut_window >> cut_fine);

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
      row_widths <= (cut_row == 2'd0) ? cut_widths0 : width_select(cut_shifted[3:0]);
      row_step <= cut_step;
      row_first <= cut_first;
      row_error <= cut_error;
    end
  end

endmodule
