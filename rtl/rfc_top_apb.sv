// APB slave, pclk side of the core register bridge, and the thermal sensor controller.
module rfc_top_apb (
  input  logic        pclk,
  input  logic        rst_n,                     // synchronized presetn

  // APB
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // BRIDGE
  output logic        bridge_request,
  output logic [8:2]  bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,                // clk domain
  input  logic [31:0] bridge_rdata,              // clk domain, held while the acknowledge is high
  input  logic        bridge_error,              // clk domain, held while the acknowledge is high

  // SENSOR
  output logic        sensor_en,
  output logic [1:0]  sensor_chan,
  input  logic [11:0] sensor_code,
  input  logic        sensor_valid
);

  localparam logic [11:0] ADDR_SENSOR = 12'h800;
  localparam logic [11:0] ADDR_SENSDATA = 12'h804;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND,
    DRAIN
  } state_t;

  state_t      state;
  logic        ack;
  logic        ready;
  logic        word;
  logic        core_register;
  logic        sensor_select;
  logic        sensdata_select;
  logic [11:0] code;
  logic        code_new;

  // SYNCHRONIZERS
  rfc_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .in    (bridge_ack),
    .out   (ack)
  );

  // ADDRESS DECODE
  assign word = apb_paddr[1:0] == 2'b00;
  assign sensor_select = apb_paddr == ADDR_SENSOR;
  assign sensdata_select = apb_paddr == ADDR_SENSDATA;

  always_comb begin
    core_register = 1'b0;
    if (word) begin
      case (apb_paddr[11:2])
        10'h000, 10'h001, 10'h002, 10'h004, 10'h005, 10'h006, 10'h007, 10'h008: core_register = 1'b1;
        default: core_register = apb_paddr[11:8] == 4'h1 && apb_paddr[7:2] <= 6'h0d;
      endcase
    end
  end

  // TRANSFER STATE
  // A core access waits for the acknowledge, which the core also gives in reset.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b0;
      bridge_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel) begin
            if (core_register) begin
              state <= WAIT;
              bridge_request <= 1'b1;
            end else begin
              state <= RESPOND;
              ready <= 1'b1;
            end
          end
        end
        WAIT: begin
          if (ack) begin
            state <= RESPOND;
            ready <= 1'b1;
            bridge_request <= 1'b0;
          end
        end
        RESPOND: begin
          state <= DRAIN;
          ready <= 1'b0;
        end
        default: begin
          if (!ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign apb_pready = ready && rst_n;

  // RESPONSE
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pslverr <= 1'b0;
    end else if (state == IDLE) begin
      apb_pslverr <= !(sensor_select || sensdata_select || core_register);
    end else if (state == WAIT && ack) begin
      apb_pslverr <= bridge_error;
    end
  end

  always_ff @(posedge pclk) begin
    case (state)
      IDLE: begin
        apb_prdata <= '0;
        if (sensor_select) begin
          apb_prdata <= {29'd0, sensor_chan, sensor_en};
        end
        if (sensdata_select) begin
          apb_prdata <= {15'd0, code_new, 4'd0, code};
        end
      end
      WAIT: begin
        apb_prdata <= ack && !bridge_error ? bridge_rdata : '0;
      end
      default: begin
      end
    endcase
  end

  // BRIDGE COMMAND
  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel) begin
      bridge_addr <= apb_paddr[8:2];
      bridge_write <= apb_pwrite;
      bridge_wdata <= apb_pwdata;
    end
  end

  // SENSOR CONTROL
  // Writes and the read of SENSDATA take effect when the transfer is decoded,
  // one cycle before it completes. A code arriving at that edge stays new.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      sensor_en <= 1'b0;
      sensor_chan <= '0;
      code <= '0;
      code_new <= 1'b0;
    end else begin
      if (state == IDLE && apb_psel && apb_pwrite && sensor_select) begin
        sensor_en <= apb_pwdata[0];
        sensor_chan <= apb_pwdata[2:1];
      end
      if (sensor_valid) begin
        code <= sensor_code;
        code_new <= 1'b1;
      end else if (state == IDLE && apb_psel && !apb_pwrite && sensdata_select) begin
        code_new <= 1'b0;
      end
    end
  end

endmodule
