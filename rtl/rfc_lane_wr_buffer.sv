// Write buffer of 64 sectors with the AXI write requests and merge-bus slots.
module rfc_lane_wr_buffer
  import rfc_pkg::*;
#(
  parameter int SPACE_BITS = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    fabric_reset_n,  // gates the fabric handshake
  input  logic                    link_reset_n,    // gates the link handshakes

  // PACKER
  input  logic                    sector_valid,
  input  logic                    sector_last,
  input  logic [SECTOR_BITS-1:0]  sector_data,

  // ENCODER
  input  logic                    reserve,
  input  logic [1:0]              reserve_sectors,
  input  logic [TILE_BITS-1:0]    reserve_tile,
  output logic [SPACE_BITS-1:0]   free_sectors,
  output logic                    queue_space,

  // AXI WRITE AND MERGE BUS
  output logic                    sw_aw_valid,
  output logic [TILE_BITS-1:0]    sw_aw_tile,
  output logic [1:0]              sw_aw_len,
  input  logic                    sw_aw_credit,
  input  logic                    sw_slot,
  output logic                    sw_wvalid,
  output logic [SECTOR_BITS-1:0]  sw_wdata,
  input  logic                    sw_b_valid,
  output logic                    wr_done
);

  localparam int BUFFER_SECTORS = 64;
  localparam int POINTER_BITS = 6;
  localparam int WORDS = SECTOR_BITS / 64;
  localparam int QUEUE_TILES = 4;
  localparam int QUEUE_INDEX_BITS = 2;
  localparam int CREDIT_BITS = 3;

  // INPUT REGISTERS
  logic credit_q;
  logic slot_q;
  logic b_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      slot_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      credit_q <= sw_aw_credit;
      slot_q <= sw_slot;
      b_valid_q <= sw_b_valid;
    end
  end

  // SECTOR STORE
  logic [POINTER_BITS-1:0]  write_pointer_q;
  logic [POINTER_BITS-1:0]  read_pointer_q;
  logic [SECTOR_BITS-1:0]   read_data;

  for (genvar word = 0; word < WORDS; word++) begin : memory
    rfc_sram_1r1w_64x64 u_sram (
      .clk        (clk),
      .read_en    (slot_q),
      .read_addr  (read_pointer_q),
      .read_data  (read_data[64*word +: 64]),
      .write_en   (sector_valid),
      .write_addr (write_pointer_q),
      .write_data (sector_data[64*word +: 64])
    );
  end

  // SPACE
  logic [SPACE_BITS-1:0] used_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      used_q <= '0;
    end else begin
      if (sector_valid) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (slot_q) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      used_q <= used_q + (reserve ? SPACE_BITS'(reserve_sectors) : '0) - SPACE_BITS'(slot_q);
    end
  end

  assign free_sectors = SPACE_BITS'(BUFFER_SECTORS) - used_q;

  // WRITE REQUEST QUEUE
  // A tile's request leaves only after its last sector is in the memory, so a
  // slot can never read a sector before it is written.
  logic [TILE_BITS-1:0]        queue_tile_q [QUEUE_TILES];
  logic [1:0]                  queue_len_q [QUEUE_TILES];
  logic [QUEUE_INDEX_BITS-1:0] alloc_index_q;
  logic [QUEUE_INDEX_BITS-1:0] send_index_q;
  logic [QUEUE_INDEX_BITS:0]   allocated_q;
  logic [QUEUE_INDEX_BITS:0]   written_q;
  logic [CREDIT_BITS-1:0]      credits_q;
  logic                        send;
  logic                        aw_valid_q;

  assign send = written_q != '0 && credits_q != '0;
  assign queue_space = allocated_q != (QUEUE_INDEX_BITS+1)'(QUEUE_TILES);

  always_ff @(posedge clk) begin
    if (reserve) begin
      queue_tile_q[alloc_index_q] <= reserve_tile;
      queue_len_q[alloc_index_q] <= reserve_sectors - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_index_q <= '0;
      send_index_q <= '0;
      allocated_q <= '0;
      written_q <= '0;
      credits_q <= CREDIT_BITS'(AW_CREDITS);
      aw_valid_q <= 1'b0;
    end else begin
      if (reserve) begin
        alloc_index_q <= alloc_index_q + 1'b1;
      end
      if (send) begin
        send_index_q <= send_index_q + 1'b1;
      end
      allocated_q <= allocated_q + (QUEUE_INDEX_BITS+1)'(reserve) - (QUEUE_INDEX_BITS+1)'(send);
      written_q <= written_q + (QUEUE_INDEX_BITS+1)'(sector_valid & sector_last) - (QUEUE_INDEX_BITS+1)'(send);
      credits_q <= credits_q + CREDIT_BITS'(credit_q) - CREDIT_BITS'(send);
      aw_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      sw_aw_tile <= queue_tile_q[send_index_q];
      sw_aw_len <= queue_len_q[send_index_q];
    end
  end

  assign sw_aw_valid = aw_valid_q & link_reset_n;

  // SLOTS
  logic                   pending_q;
  logic                   wvalid_q;
  logic [SECTOR_BITS-1:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      wvalid_q <= 1'b0;
    end else begin
      pending_q <= slot_q;
      wvalid_q <= pending_q;
    end
  end

  always_ff @(posedge clk) begin
    wdata_q <= pending_q ? read_data : '0;
  end

  assign sw_wvalid = wvalid_q & link_reset_n;
  assign sw_wdata = wdata_q;

  // DONE
  // The B response pin sits on the south edge and wr_done on the north edge, so each has its own register.
  logic done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= b_valid_q;
    end
  end

  assign wr_done = done_q & fabric_reset_n;

  // CHECKS
  logic [SPACE_BITS-1:0] granted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_q <= '0;
    end else begin
      granted_q <= granted_q + (aw_valid_q ? SPACE_BITS'(sw_aw_len) + SPACE_BITS'(1) : '0) - SPACE_BITS'(slot_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (slot_q) begin
        assert (granted_q != '0);
      end
      if (reserve) begin
        assert (queue_space && free_sectors >= SPACE_BITS'(reserve_sectors));
      end
      if (credit_q) begin
        assert (credits_q != CREDIT_BITS'(AW_CREDITS) || send);
      end
    end
  end

endmodule
