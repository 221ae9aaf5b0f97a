// Register port of the rate partition.
module rfc_rate_registers
  import rfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   output_reset_n,

  // REGISTER PORT
  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [5:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // CONFIGURATION
  output logic [STREAMS*11-1:0]  stream_rules,    // policy 1:0, bound one-hot 6:2, limit 10:7 per stream
  output logic [25:0]            meta_base,
  output logic [10:0]            press_on,
  output logic [10:0]            press_off,

  // PRESSURE, read in PRESS_ON
  input  logic [10:0]            press_level,
  input  logic                   press_flag,

  // FLUSH AND COUNTERS
  output logic                   flush_start,
  input  logic                   flush_busy,
  input  logic                   flush_done,
  input  logic [2:0]             hit_increment,
  input  logic [2:0]             miss_increment
);

  localparam logic [5:0] ADDR_META_BASE = 6'd8;
  localparam logic [5:0] ADDR_PRESS_ON = 6'd9;
  localparam logic [5:0] ADDR_PRESS_OFF = 6'd10;
  localparam logic [5:0] ADDR_FLUSH = 6'd11;
  localparam logic [5:0] ADDR_HITS = 6'd12;
  localparam logic [5:0] ADDR_MISSES = 6'd13;
  localparam logic [8:0] CONFIG_RESET = {4'd15, 3'd0, 2'b01};

  // PORT FLOPS
  logic        valid_q;
  logic        write_q;
  logic [5:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  logic write_access;

  assign write_access = valid_q && write_q;

  // CONFIGURATION REGISTERS
  logic [STREAMS*9-1:0] stream_config;         // policy 1:0, bound 4:2, limit 8:5 per stream
  logic [31:0]          hits;
  logic [31:0]          misses;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        stream_config[9*s +: 9] <= CONFIG_RESET;
      end
      meta_base <= 26'd0;
      press_on <= 11'd64;
      press_off <= 11'd32;
      flush_start <= 1'b0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (write_access && addr_q == 6'(s)) begin
          stream_config[9*s +: 9] <= {wdata_q[11:8], wdata_q[6:4], wdata_q[1:0]};
        end
      end
      if (write_access && addr_q == ADDR_META_BASE) begin
        meta_base <= wdata_q[31:6];
      end
      if (write_access && addr_q == ADDR_PRESS_ON) begin
        press_on <= wdata_q[10:0];
      end
      if (write_access && addr_q == ADDR_PRESS_OFF) begin
        press_off <= wdata_q[10:0];
      end
      flush_start <= write_access && (addr_q == ADDR_FLUSH) && wdata_q[0];
    end
  end

  // DECODED STREAM RULES
  // The bound is handed on as one-hot (values above 4 as step 4) and a limit of 0 as 1,
  // so the banks select with no further decoding.
  for (genvar s = 0; s < STREAMS; s++) begin : g_rules
    logic [2:0] bound;
    logic [3:0] limit;

    assign bound = stream_config[9*s + 2 +: 3];
    assign limit = stream_config[9*s + 5 +: 4];
    assign stream_rules[11*s +: 2] = stream_config[9*s +: 2];
    assign stream_rules[11*s + 2 +: 5] = (bound > 3'd4) ? 5'b10000 : 5'(1 << bound);
    assign stream_rules[11*s + 7 +: 4] = (limit == 4'd0) ? 4'd1 : limit;
  end

  // COUNTERS
  // A write clears a counter and drops the lookups counted in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hits <= 32'd0;
      misses <= 32'd0;
    end else begin
      if (write_access && addr_q == ADDR_HITS) begin
        hits <= 32'd0;
      end else begin
        hits <= hits + 32'(hit_increment);
      end
      if (write_access && addr_q == ADDR_MISSES) begin
        misses <= 32'd0;
      end else begin
        misses <= misses + 32'(miss_increment);
      end
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (addr_q < 6'(STREAMS)) begin
      read_data[1:0] = stream_config[9*addr_q[2:0] +: 2];
      read_data[6:4] = stream_config[9*addr_q[2:0] + 2 +: 3];
      read_data[11:8] = stream_config[9*addr_q[2:0] + 5 +: 4];
    end else begin
      case (addr_q)
        ADDR_META_BASE: read_data = {meta_base, 6'd0};
        ADDR_PRESS_ON: read_data = {press_flag, 4'd0, press_level, 5'd0, press_on};
        ADDR_PRESS_OFF: read_data[10:0] = press_off;
        ADDR_FLUSH: read_data[1:0] = {flush_done, flush_busy};
        ADDR_HITS: read_data = hits;
        ADDR_MISSES: read_data = misses;
        default: read_data = 32'd0;
      endcase
    end
  end

  // ANSWER FLOPS
  logic        ack_q;
  logic [31:0] rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q) begin
      rdata_q <= write_q ? 32'd0 : read_data;
    end
  end

  assign reg_ack = ack_q && output_reset_n;
  assign reg_rdata = rdata_q;

endmodule
