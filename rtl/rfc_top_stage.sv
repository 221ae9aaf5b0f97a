// Corridor stage at one partition's position: merge bus, broadcast bus and slot tokens.
module rfc_top_stage
  import rfc_pkg::*;
#(
  parameter logic [2:0] OWNER = 3'd0,            // sender and receiver here: lane number, 4 for the rate
  parameter bit WEST_END = 1'b0                  // tokens turn round here and the broadcast bus ends
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // SLOT TOKENS
  input  logic [4:0]                 token_west_in,   // last, owner, valid
  output logic [4:0]                 token_west_out,
  input  logic [4:0]                 token_east_in,
  output logic [4:0]                 token_east_out,
  output logic                       slot,

  // MERGE BUS
  input  logic [SECTOR_BITS-1:0]     merge_in,
  output logic [SECTOR_BITS-1:0]     merge_out,
  input  logic                       sender_wvalid,
  input  logic [SECTOR_BITS-1:0]     sender_wdata,

  // BROADCAST BUS
  input  logic                       bcast_valid_in,
  input  logic [AXI_ID_BITS-1:0]     bcast_id_in,
  input  logic [SECTOR_BITS-1:0]     bcast_data_in,
  input  logic                       bcast_last_in,
  input  logic [1:0]                 bcast_resp_in,
  output logic                       bcast_valid_out,
  output logic [AXI_ID_BITS-1:0]     bcast_id_out,
  output logic [SECTOR_BITS-1:0]     bcast_data_out,
  output logic                       bcast_last_out,
  output logic [1:0]                 bcast_resp_out,
  output logic                       receiver_valid
);

  logic [4:0] token_arriving;
  logic [4:0] token_east;
  logic       slot_reg;
  logic       receiver_valid_reg;

  // TOKEN TURN
  // The west end takes the westbound token straight into its eastbound stage.
  assign token_arriving = WEST_END ? token_west_in : token_east_in;

  // EASTBOUND TOKEN AND SLOT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_east <= '0;
      slot_reg <= 1'b0;
    end else begin
      token_east <= token_arriving;
      slot_reg <= token_arriving[0] && token_arriving[3:1] == OWNER;
    end
  end

  assign token_east_out = token_east;
  assign slot = slot_reg;

  // WESTBOUND TOKEN
  if (WEST_END) begin : g_turn
    assign token_west_out = '0;
  end else begin : g_pass
    logic [4:0] token_west;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        token_west <= '0;
      end else begin
        token_west <= token_west_in;
      end
    end

    assign token_west_out = token_west;
  end

  // MERGE STAGE
  always_ff @(posedge clk) begin
    merge_out <= sender_wvalid ? sender_wdata : merge_in;
  end

  // BROADCAST STAGE
  always_ff @(posedge clk) begin
    bcast_data_out <= bcast_data_in;
    bcast_last_out <= bcast_last_in;
    bcast_resp_out <= bcast_resp_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiver_valid_reg <= 1'b0;
    end else begin
      receiver_valid_reg <= bcast_valid_in && bcast_id_in == {1'b0, OWNER};
    end
  end

  assign receiver_valid = receiver_valid_reg;

  if (WEST_END) begin : g_end
    assign bcast_valid_out = 1'b0;
    assign bcast_id_out = '0;
  end else begin : g_bus
    logic                   valid;
    logic [AXI_ID_BITS-1:0] id;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= bcast_valid_in;
      end
    end

    always_ff @(posedge clk) begin
      id <= bcast_id_in;
    end

    assign bcast_valid_out = valid;
    assign bcast_id_out = id;
  end

endmodule
