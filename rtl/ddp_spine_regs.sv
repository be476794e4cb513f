// ============================================================================
// ddp_spine_regs.sv  Spine registers on the configuration bus
// ============================================================================

module ddp_spine_regs
  import ddp_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 cfg_valid,
  input  logic                 cfg_write,
  input  logic [5:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic [31:0]          cfg_rdata,
  output logic                 cfg_ack,
  output logic [15:0]          tick_div,
  input  logic [TIME_BITS-1:0] time_now
);

  localparam logic [5:0] ADDR_TICK_DIV = 6'h00;
  localparam logic [5:0] ADDR_TIME_NOW = 6'h01;

  localparam logic [15:0] TICK_DIV_RESET = 16'd999;

  // ==========================================================================
  // TICK_DIV
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_div <= TICK_DIV_RESET;
    end else if (cfg_valid && cfg_write && cfg_addr == ADDR_TICK_DIV) begin
      tick_div <= cfg_wdata[15:0];
    end
  end

  // ==========================================================================
  // Read data and acknowledge
  // ==========================================================================

  logic [31:0] read_data;

  always_comb begin
    case (cfg_addr)
      ADDR_TICK_DIV: read_data = {16'd0, tick_div};
      ADDR_TIME_NOW: read_data = {16'd0, time_now};
      default:       read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_rdata <= cfg_write ? 32'd0 : read_data;
    end
  end

endmodule
