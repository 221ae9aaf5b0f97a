// Core registers and the clk side of the APB bridge.
module rfc_top_regs
  import rfc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // BRIDGE
  input  logic                 bridge_request,   // level from the pclk side
  input  logic [8:2]           bridge_addr,      // held while the request is high
  input  logic                 bridge_write,
  input  logic [31:0]          bridge_wdata,
  output logic                 bridge_ack,
  output logic [31:0]          bridge_rdata,     // held while the acknowledge is high
  output logic                 bridge_error,     // held while the acknowledge is high

  // RATE REGISTERS
  output logic                 reg_valid,
  output logic                 reg_write,
  output logic [5:0]           reg_addr,
  output logic [31:0]          reg_wdata,
  input  logic                 reg_ack,
  input  logic [31:0]          reg_rdata,
  input  logic                 reg_ready,

  // LANES AND EVENTS
  output logic                 mw_enable,
  input  logic [3:0]           frame_error,
  input  logic                 b_error,
  input  logic                 r_error
);

  localparam logic [31:0] ID_VALUE = 32'h5246_4331;
  localparam logic [2:0]  CLOSED_CYCLES = 3'd4;    // refusal window after reset

  // Word addresses (byte address bits 8 to 2).
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_FRAMEERR = 7'h04;    // to 0x07
  localparam logic [6:0] ADDR_AXIERR = 7'h08;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    RATE_WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request;
  logic        cancelled;
  logic [2:0]  closed_count;
  logic [6:0]  command_addr;
  logic        command_write;
  logic [31:0] command_wdata;
  logic        finish;
  logic [31:0] finish_data;
  logic [31:0] local_rdata;
  logic        write_ctrl;
  logic [3:0]  write_frameerr;
  logic        write_axierr;

  logic        enable;
  logic        sweep_done;
  logic [3:0]  frame_error_seen;
  logic [3:0][15:0] frameerr_count;
  logic [1:0]  axi_error_seen;
  logic [15:0] axierr_count;

  // REQUEST SYNCHRONIZER
  // It keeps sampling through rst_n. Cleared with the state machine, it showed a request that was high during
  // rst_n as low in the first cycle after it, and that request was then served.
  rfc_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .in    (bridge_request),
    .out   (request)
  );

  // BRIDGE STATE
  // Every request is answered, also in reset, so that the pclk side learns the
  // outcome from the answer alone. In reset the acknowledge follows the request
  // with the error bit set, and a request still high when the core leaves
  // reset stays refused until it falls. An answer already given keeps its
  // error bit, since the pclk side may be sampling it. A request that falls
  // before its access ends (presetn cut it) is carried out whole and not
  // acknowledged.
  //
  // A request that the APB slave raised while rst_n was low can reach this side
  // up to two cycles after the reset ends, behind its synchronizer and the
  // reset's. Requests are therefore refused for CLOSED_CYCLES after reset too,
  // so that every access taken during rst_n ends with pslverr.
  assign finish = (state == ACCESS && !command_addr[6]) || (state == RATE_WAIT && reg_ack);
  assign finish_data = state == RATE_WAIT ? reg_rdata : local_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= request ? ACKNOWLEDGE : IDLE;
      cancelled <= 1'b0;
      closed_count <= CLOSED_CYCLES;
      bridge_ack <= request;
      if (!bridge_ack) begin
        bridge_error <= 1'b1;
      end
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= 1'b0;
      if (closed_count != 3'd0) begin
        closed_count <= closed_count - 3'd1;
      end
      case (state)
        IDLE: begin
          if (request && closed_count != 3'd0) begin
            state <= ACKNOWLEDGE;
            bridge_ack <= 1'b1;
            bridge_error <= 1'b1;
          end else if (request) begin
            state <= ACCESS;
            cancelled <= 1'b0;
          end
        end
        ACCESS: begin
          if (command_addr[6]) begin
            state <= RATE_WAIT;
            reg_valid <= 1'b1;
          end
        end
        default: begin
        end
      endcase
      if (state != IDLE && state != ACKNOWLEDGE && !request) begin
        cancelled <= 1'b1;
      end
      if (finish) begin
        if (request && !cancelled) begin
          state <= ACKNOWLEDGE;
          bridge_ack <= 1'b1;
          bridge_error <= 1'b0;
        end else begin
          state <= IDLE;
        end
      end
      if (state == ACKNOWLEDGE && !request) begin
        state <= IDLE;
        bridge_ack <= 1'b0;
      end
    end
  end

  // COMMAND CAPTURE
  // The pclk side holds these while the request is high.
  always_ff @(posedge clk) begin
    if (state == IDLE && request && closed_count == 3'd0) begin
      command_addr <= bridge_addr;
      command_write <= bridge_write;
      command_wdata <= bridge_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      bridge_rdata <= finish_data;
    end
  end

  // RATE PORT
  assign reg_write = command_write;
  assign reg_addr = command_addr[5:0];
  assign reg_wdata = command_wdata;

  // READ DATA
  always_comb begin
    local_rdata = '0;
    case (command_addr)
      ADDR_ID:       local_rdata = ID_VALUE;
      ADDR_CTRL:     local_rdata = {31'd0, enable};
      ADDR_STATUS:   local_rdata = {30'd0, mw_enable, sweep_done};
      ADDR_AXIERR:   local_rdata = {16'd0, axierr_count};
      default: begin
        if (command_addr[6:2] == ADDR_FRAMEERR[6:2]) begin
          local_rdata = {16'd0, frameerr_count[command_addr[1:0]]};
        end
      end
    endcase
  end

  // WRITES
  assign write_ctrl = state == ACCESS && command_write && command_addr == ADDR_CTRL;
  assign write_axierr = state == ACCESS && command_write && command_addr == ADDR_AXIERR;

  for (genvar lane = 0; lane < 4; lane++) begin : g_frameerr_write
    assign write_frameerr[lane] = state == ACCESS && command_write
        && command_addr == ADDR_FRAMEERR + 7'(lane);
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      sweep_done <= 1'b0;
      mw_enable <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable <= command_wdata[0];
      end
      sweep_done <= reg_ready;
      mw_enable <= enable && sweep_done;
    end
  end

  // ERROR COUNTERS
  // Counters stop at all ones. A write clears, and an event in the same cycle still counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error_seen <= '0;
      axi_error_seen <= '0;
    end else begin
      frame_error_seen <= frame_error;
      axi_error_seen <= {b_error, r_error};
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_frameerr
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frameerr_count[lane] <= '0;
      end else if (write_frameerr[lane]) begin
        frameerr_count[lane] <= 16'(frame_error_seen[lane]);
      end else if (frame_error_seen[lane] && frameerr_count[lane] != 16'hffff) begin
        frameerr_count[lane] <= frameerr_count[lane] + 16'd1;
      end
    end
  end

  logic [16:0] axierr_sum;

  assign axierr_sum = {1'b0, axierr_count} + 17'(axi_error_seen[0]) + 17'(axi_error_seen[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axierr_count <= '0;
    end else if (write_axierr) begin
      axierr_count <= 16'(axi_error_seen[0]) + 16'(axi_error_seen[1]);
    end else begin
      axierr_count <= axierr_sum[16] ? 16'hffff : axierr_sum[15:0];
    end
  end

endmodule
