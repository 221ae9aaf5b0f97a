// Read buffer of 64 sectors that takes this lane's beats and hands whole tiles to the unpacker.
module rfc_lane_rd_buffer
  import rfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // READ BEATS
  input  logic                   sr_r_valid,
  input  logic [SECTOR_BITS-1:0] sr_r_data,
  input  logic [1:0]             sr_r_resp,

  // DECODE ORDER
  input  logic                   tile_valid,
  input  logic [1:0]             tile_sectors,
  output logic                   tile_pop,
  output logic                   sector_read,

  // TILE BUFFERS
  input  logic [1:0]             buffer_busy,
  output logic                   load_start,
  output logic                   load_target,
  output logic                   load_empty,      // tile never written
  output logic                   land_valid,
  output logic                   land_target,
  output logic [1:0]             land_slot,
  output logic                   land_error,
  output logic [SECTOR_BITS-1:0] land_data
);

  localparam int BUFFER_SECTORS = 64;
  localparam int SECTOR_INDEX = $clog2(BUFFER_SECTORS);
  localparam int COUNT_BITS = SECTOR_INDEX + 1;
  localparam int BANKS_WIDE = SECTOR_BITS / 64;

  // INPUT REGISTERS
  logic                   beat_valid;
  logic [SECTOR_BITS-1:0] beat_data;
  logic [1:0]             beat_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= sr_r_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= sr_r_data;
    beat_resp <= sr_r_resp;
  end

  // BEAT WRITE
  // Reservations and beats follow the same order, so the next beat always belongs in the next sector.
  // The error flags have their own copy of the write pointer, to keep its decoder off the memory address.
  logic [SECTOR_INDEX-1:0]   write_ptr;
  logic [SECTOR_INDEX-1:0]   error_write_ptr;
  logic [BUFFER_SECTORS-1:0] sector_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      error_write_ptr <= '0;
    end else if (beat_valid) begin
      write_ptr <= write_ptr + 1'b1;
      error_write_ptr <= error_write_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      sector_error[error_write_ptr] <= beat_resp != 2'b00;
    end
  end

  // SECTOR MEMORY
  logic                    reading;
  logic [SECTOR_INDEX-1:0] read_ptr;

  for (genvar bank = 0; bank < BANKS_WIDE; bank++) begin : g_bank
    rfc_sram_1r1w_64x64 u_sram (
      .clk        (clk),
      .read_en    (reading),
      .read_addr  (read_ptr),
      .read_data  (land_data[64*bank +: 64]),
      .write_en   (beat_valid),
      .write_addr (write_ptr),
      .write_data (beat_data[64*bank +: 64])
    );
  end

  // TILE SELECTION
  logic [COUNT_BITS-1:0] filled;         // sectors written and not yet claimed by a tile
  logic                  fill_target;
  logic [1:0]            reads_left;
  logic [1:0]            read_slot;
  logic                  read_target;
  logic                  data_present;
  logic                  reader_free;

  always_comb begin
    case (tile_sectors)
      2'd0: data_present = 1'b1;
      2'd1: data_present = filled != '0;
      2'd2: data_present = filled >= COUNT_BITS'(2);
      default: data_present = filled >= COUNT_BITS'(3);
    endcase
  end

  assign reader_free = !reading || (reads_left == 2'd0);
  assign tile_pop = tile_valid && data_present && reader_free && !buffer_busy[fill_target];
  assign load_start = tile_pop;
  assign load_target = fill_target;
  assign load_empty = tile_sectors == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      fill_target <= 1'b0;
    end else begin
      filled <= filled + COUNT_BITS'(beat_valid) - (tile_pop ? COUNT_BITS'(tile_sectors) : '0);
      fill_target <= fill_target ^ tile_pop;
    end
  end

  // SECTOR READS
  // The error flags are read through three pointer copies, one for each sector of a tile.
  logic [SECTOR_INDEX-1:0] error_read_ptr [TILE_MAX_SECTORS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      reads_left <= 2'd0;
      read_slot <= 2'd0;
      read_ptr <= '0;
      for (int sector = 0; sector < TILE_MAX_SECTORS; sector++) begin
        error_read_ptr[sector] <= SECTOR_INDEX'(sector);
      end
    end else begin
      if (reading) begin
        read_ptr <= read_ptr + 1'b1;
        for (int sector = 0; sector < TILE_MAX_SECTORS; sector++) begin
          error_read_ptr[sector] <= error_read_ptr[sector] + 1'b1;
        end
      end
      if (tile_pop) begin
        reading <= tile_sectors != 2'd0;
        reads_left <= tile_sectors - 2'd1;
        read_slot <= 2'd0;
      end else if (reading) begin
        reading <= reads_left != 2'd0;
        reads_left <= reads_left - 2'd1;
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_pop) begin
      read_target <= fill_target;
    end
  end

  assign sector_read = reading;

  // LANDING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= reading;
    end
  end

  // The error flags of all the tile's sectors are gathered at its first read, so that the
  // flag is known before row 0 leaves, while later sectors are still landing.
  logic tile_error;

  assign tile_error = sector_error[error_read_ptr[0]]
                   || ((reads_left != 2'd0) && sector_error[error_read_ptr[1]])
                   || ((reads_left == 2'd2) && sector_error[error_read_ptr[2]]);

  always_ff @(posedge clk) begin
    land_target <= read_target;
    land_slot <= read_slot;
    land_error <= (read_slot == 2'd0) && tile_error;
  end

endmodule
