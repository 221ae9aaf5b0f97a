// Bit packer that joins row strings into whole sectors of a tile.
module rfc_lane_wr_packer
  import rfc_pkg::*;
#(
  parameter int STRING_BITS = HEADER_BITS + WIDTH_FIELD_BITS + SAMPLE_BITS + (ROW_SAMPLES - 1) * (SAMPLE_BITS + 1),
  parameter int LENGTH_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // ROW STRINGS
  input  logic                    string_valid,
  input  logic                    string_first,
  input  logic                    string_last,
  input  logic [1:0]              string_sectors,
  input  logic [LENGTH_BITS-1:0]  string_length,
  input  logic [STRING_BITS-1:0]  string_bits,

  // SECTORS
  output logic                    sector_valid,
  output logic                    sector_last,
  output logic [SECTOR_BITS-1:0]  sector_data
);

  localparam int FILL_BITS = 8;
  localparam int FINE = 16;
  localparam int FINE_BITS = STRING_BITS + FINE - 1;
  localparam int JOINED_BITS = STRING_BITS + SECTOR_BITS - 1;

  // OFFSET STAGE
  logic [FILL_BITS-1:0] fill_q;
  logic [FILL_BITS-1:0] offset;
  logic [FILL_BITS:0]   total;

  assign offset = string_first ? '0 : fill_q;
  assign total = {1'b0, offset} + (FILL_BITS+1)'(string_length);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= '0;
    end else if (string_valid) begin
      fill_q <= total[FILL_BITS-1:0];
    end
  end

  logic                     valid_1_q;
  logic                     first_1_q;
  logic                     last_1_q;
  logic                     emit_1_q;
  logic                     remainder_1_q;
  logic [1:0]               sectors_1_q;
  logic [FILL_BITS-5:0]     coarse_1_q;
  logic [FINE_BITS-1:0]     fine_1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
    end else begin
      valid_1_q <= string_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (string_valid) begin
      first_1_q <= string_first;
      last_1_q <= string_last;
      emit_1_q <= total[FILL_BITS] | string_last;
      remainder_1_q <= string_last && total > (FILL_BITS+1)'(SECTOR_BITS);
      sectors_1_q <= string_sectors;
      coarse_1_q <= offset[FILL_BITS-1:4];
      fine_1_q <= FINE_BITS'(string_bits) << offset[3:0];
    end
  end

  // JOIN STAGE
  // The last string of a tile can leave a part sector behind. It is written in
  // the next cycle, which is free because a first string never fills a sector.
  logic [JOINED_BITS-1:0] joined;
  logic [SECTOR_BITS-1:0] held_q;
  logic                   flush_q;
  logic                   sector_valid_q;
  logic                   sector_last_q;
  logic [SECTOR_BITS-1:0] sector_q;

  assign joined = (JOINED_BITS'(fine_1_q) << (FINE * 32'(coarse_1_q)))
                  | (first_1_q ? '0 : JOINED_BITS'(held_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
      sector_valid_q <= 1'b0;
      sector_last_q <= 1'b0;
    end else begin
      flush_q <= valid_1_q & remainder_1_q;
      sector_valid_q <= flush_q | (valid_1_q & emit_1_q);
      sector_last_q <= flush_q | (valid_1_q & last_1_q & ~remainder_1_q);
    end
  end

  always_ff @(posedge clk) begin
    if (flush_q) begin
      sector_q <= held_q;
    end else if (valid_1_q && emit_1_q) begin
      sector_q <= joined[SECTOR_BITS-1:0];
    end
    if (valid_1_q) begin
      held_q <= emit_1_q ? SECTOR_BITS'(joined[JOINED_BITS-1:SECTOR_BITS]) : joined[SECTOR_BITS-1:0];
    end
  end

  assign sector_valid = sector_valid_q;
  assign sector_last = sector_last_q;
  assign sector_data = sector_q;

  // CHECKS
  // The measured sector count of the decided step must match the packed one.
  logic [1:0] sector_count_q;
  logic [1:0] expected_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_count_q <= 2'd0;
    end else if (sector_valid_q) begin
      sector_count_q <= sector_last_q ? 2'd0 : sector_count_q + 2'd1;
    end
    if (valid_1_q && last_1_q) begin
      expected_q <= sectors_1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (flush_q) begin
        assert (!(valid_1_q && emit_1_q));
      end
      if (sector_valid_q && sector_last_q) begin
        assert (sector_count_q + 2'd1 == expected_q);
      end
    end
  end

endmodule
