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
  input  logic [NUM_SLICES:0]           request_unit,
  input  logic [5:0]                    request_register,
  input  logic [31:0]                   request_data,
  output logic                          acknowledge,
  output logic [1:0]                    response_status,
  output logic [31:0]                   response_data,

  output logic [NUM_SLICES:0]           cfg_valid,
  output logic [NUM_SLICES:0]           cfg_write,
  output logic [NUM_SLICES:0][5:0]      cfg_addr,
  output logic [NUM_SLICES:0][31:0]     cfg_wdata,
  input  logic [NUM_SLICES:0]           cfg_ack,
  input  logic [NUM_SLICES:0][31:0]     cfg_rdata
);

  localparam logic [1:0] STATUS_OK       = 2'd0;
  localparam logic [1:0] STATUS_IN_RESET = 2'd1;

  // A unit that gives no cfg_ack would hold the ring, so an access still
  // waiting after this many cycles is answered with status 1. Every unit
  // answers within five cycles, counting the ack register below.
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
  // Request fields
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    DONE
  } state_t;

  state_t              state;
  logic                start;
  logic                access_write;
  logic [NUM_SLICES:0] access_unit;
  logic [5:0]          access_register;
  logic [31:0]         access_data;

  assign start = state == IDLE && request_sync;

  // The ring side holds these fields, with the unit already decoded, while
  // request is high. They are taken straight into flops here, so the
  // crossing carries no logic beyond the load enable.
  always_ff @(posedge clk) begin
    if (start) begin
      access_write    <= request_write;
      access_unit     <= request_unit;
      access_register <= request_register;
      access_data     <= request_data;
    end
  end

  // ==========================================================================
  // Configuration bus
  // ==========================================================================

  // One copy of the bus per unit, loaded only for an access to that unit, so
  // each copy can stand next to its slice.
  for (genvar unit = 0; unit <= NUM_SLICES; unit++) begin : g_unit
    always_ff @(posedge clk) begin
      if (state == ISSUE && access_unit[unit]) begin
        cfg_write[unit] <= access_write;
        cfg_addr[unit]  <= access_register;
        cfg_wdata[unit] <= access_data;
      end
    end
  end

  // The slices' replies are registered before the unit select.
  logic [NUM_SLICES:0]       ack_q;
  logic [NUM_SLICES:0][31:0] rdata_q;

  always_ff @(posedge clk) begin
    if (agent_reset) begin
      ack_q <= '0;
    end else begin
      ack_q <= cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= cfg_rdata;
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  logic [3:0]  wait_count;
  logic        unit_ack;
  logic [31:0] unit_rdata;
  logic        time_out;

  always_comb begin
    unit_ack   = 1'b0;
    unit_rdata = '0;
    for (int unit = 0; unit <= NUM_SLICES; unit++) begin
      unit_ack   = unit_ack | (access_unit[unit] & ack_q[unit]);
      unit_rdata = unit_rdata | ({32{access_unit[unit]}} & rdata_q[unit]);
    end
  end

  assign time_out = wait_count == 4'(WAIT_LIMIT - 1);

  always_ff @(posedge clk) begin
    if (agent_reset) begin
      state       <= IDLE;
      cfg_valid   <= '0;
      wait_count  <= '0;
      acknowledge <= 1'b0;
    end else begin
      cfg_valid <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (core_reset) begin
            acknowledge <= 1'b1;
            state       <= DONE;
          end else begin
            cfg_valid  <= access_unit;
            wait_count <= '0;
            state      <= WAIT;
          end
        end
        WAIT: begin
          wait_count <= wait_count + 4'd1;
          if (unit_ack || core_reset || time_out) begin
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

  // Held while acknowledge is high: they change only on the edge that
  // raises it. An acknowledge in the cycle that the core reset is seen wins.
  always_ff @(posedge clk) begin
    if (state == ISSUE && core_reset) begin
      response_status <= STATUS_IN_RESET;
      response_data   <= '0;
    end else if (state == WAIT && unit_ack) begin
      response_status <= STATUS_OK;
      response_data   <= access_write ? access_data : unit_rdata;
    end else if (state == WAIT && (core_reset || time_out)) begin
      response_status <= STATUS_IN_RESET;
      response_data   <= '0;
    end
  end

endmodule
