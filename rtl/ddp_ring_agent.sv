// ============================================================================
// ddp_ring_agent.sv  Core-side agent of the ring register access
// ============================================================================

module ddp_ring_agent
  import ddp_pkg::*;
(
  input  logic                          clk,
  input  logic                          agent_reset,
  input  logic                          core_reset,

  input  logic                          request,
  input  logic                          request_write,
  input  logic [3:0]                    request_unit,
  input  logic [5:0]                    request_register,
  input  logic [31:0]                   request_data,
  output logic                          acknowledge,
  output logic [1:0]                    response_status,
  output logic [31:0]                   response_data,

  output logic [NUM_SLICES:0]           cfg_valid,
  output logic                          cfg_write,
  output logic [5:0]                    cfg_addr,
  output logic [31:0]                   cfg_wdata,
  input  logic [NUM_SLICES:0]           cfg_ack,
  input  logic [NUM_SLICES:0][31:0]     cfg_rdata
);

  localparam logic [1:0] STATUS_OK       = 2'd0;
  localparam logic [1:0] STATUS_IN_RESET = 2'd1;

  // A unit that gives no cfg_ack (a slice during its table clear may do so)
  // would hold the ring, so an access still waiting after this many cycles
  // is answered with status 1. Every unit answers within four cycles.
  localparam int WAIT_LIMIT = 8;

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================

  logic request_sync;

  ddp_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .reset    (agent_reset),
    .async_in (request),
    .sync_out (request_sync)
  );

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t                state;
  logic [NUM_SLICES:0]   unit_select;
  logic [3:0]            wait_count;
  logic                  unit_ack;
  logic [31:0]           unit_rdata;

  // The request fields are stable while request is high, so they are taken
  // only in the cycle that the synchronized request is first seen.
  logic start;

  assign start = state == IDLE && request_sync;

  always_ff @(posedge clk) begin
    if (start) begin
      cfg_write <= request_write;
      cfg_addr  <= request_register;
      cfg_wdata <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (agent_reset) begin
      state       <= IDLE;
      unit_select <= '0;
      cfg_valid   <= '0;
      wait_count  <= '0;
      acknowledge <= 1'b0;
    end else begin
      cfg_valid <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            unit_select <= '0;
            unit_select[request_unit] <= 1'b1;
            if (core_reset) begin
              acknowledge <= 1'b1;
              state       <= DONE;
            end else begin
              cfg_valid[request_unit] <= 1'b1;
              wait_count              <= '0;
              state                   <= WAIT;
            end
          end
        end
        WAIT: begin
          wait_count <= wait_count + 4'd1;
          if (unit_ack || core_reset || wait_count == 4'(WAIT_LIMIT - 1)) begin
            acknowledge <= 1'b1;
            state       <= DONE;
          end
        end
        DONE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always_comb begin
    unit_ack   = 1'b0;
    unit_rdata = '0;
    for (int unit = 0; unit <= NUM_SLICES; unit++) begin
      if (unit_select[unit]) begin
        unit_ack   = unit_ack | cfg_ack[unit];
        unit_rdata = unit_rdata | cfg_rdata[unit];
      end
    end
  end

  // Held while acknowledge is high: they change only on the edge that
  // raises it.
  always_ff @(posedge clk) begin
    if (state == IDLE && start && core_reset) begin
      response_status <= STATUS_IN_RESET;
      response_data   <= '0;
    end else if (state == WAIT && unit_ack) begin
      response_status <= STATUS_OK;
      response_data   <= cfg_write ? cfg_wdata : unit_rdata;
    end else if (state == WAIT && (core_reset || wait_count == 4'(WAIT_LIMIT - 1))) begin
      response_status <= STATUS_IN_RESET;
      response_data   <= '0;
    end
  end

endmodule
