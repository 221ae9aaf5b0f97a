// Tile buffers of the read path under the loader's rule.
module read_unpack
  import rfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  output logic [1:0]             buffer_busy,
  input  logic                   load_start,
  input  logic                   load_target,
  input  logic                   load_empty,
  input  logic                   land_valid,
  input  logic                   land_target,
  input  logic [1:0]             land_slot,
  input  logic                   land_error,
  input  logic [SECTOR_BITS-1:0] land_data,
  input  logic                   launch_allowed,
  output logic                   row_launch,
  output logic                   row_valid,
  output logic [179:0]           row_window,
  output logic [1:0]             row_index,
  output logic [SAMPLE_BITS:0]   row_widths,
  output logic [STEP_BITS-1:0]   row_step,
  output logic [SAMPLE_BITS-1:0] row_first,
  output logic                   row_error
);

  rfc_lane_rd_unpack u_unpack (.*);

  // The loader starts only a buffer that is not busy: load_start is tile_pop, which needs
  // !buffer_busy[fill_target], and load_target is fill_target (rfc_lane_rd_buffer.sv:112-114).
`ifndef LOADER_UNRULED
  always_comb begin
    if (load_start) begin
      assume (!buffer_busy[load_target]);
    end
  end
`endif

endmodule
