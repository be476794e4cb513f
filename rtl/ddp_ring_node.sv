// ============================================================================
// ddp_ring_node.sv  Ring flit node with register access crossing
// ============================================================================

module ddp_ring_node
  import ddp_pkg::*;
(
  input  logic                          ring_clk,
  input  logic                          ring_reset,
  input  logic                          clk,
  input  logic                          agent_reset,
  input  logic                          core_reset,
  input  logic [5:0]                    ring_id,

  input  logic                          ring_in_valid,
  output logic                          ring_in_ready,
  input  logic [63:0]                   ring_in_data,
  output logic                          ring_out_valid,
  input  logic                          ring_out_ready,
  output logic [63:0]                   ring_out_data,

  output logic [NUM_SLICES:0]           cfg_valid,
  output logic [NUM_SLICES:0]           cfg_write,
  output logic [NUM_SLICES:0][5:0]      cfg_addr,
  output logic [NUM_SLICES:0][31:0]     cfg_wdata,
  input  logic [NUM_SLICES:0]           cfg_ack,
  input  logic [NUM_SLICES:0][31:0]     cfg_rdata
);

  localparam logic [1:0] TYPE_READ       = 2'd0;
  localparam logic [1:0] TYPE_WRITE      = 2'd1;
  localparam logic [1:0] TYPE_RESPONSE   = 2'd2;
  localparam logic [1:0] STATUS_NO_UNIT  = 2'd2;
  localparam logic [3:0] LAST_UNIT       = 4'(NUM_SLICES);

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  // Two entries, so that ring_in_ready can come from a flop and still take
  // one flit per cycle.
  logic [1:0]  in_count;
  logic [63:0] in_head;
  logic [63:0] in_second;
  logic        in_push;
  logic        in_pop;
  logic [1:0]  in_count_next;
  logic        in_ready_flag;

  // The flag falls one edge after the ring reset clears the buffer, so the
  // reset itself holds ring_in_ready low at that edge.
  assign ring_in_ready = in_ready_flag && !ring_reset;
  assign in_push       = ring_in_valid && ring_in_ready;

  always_comb begin
    in_count_next = in_count;
    if (in_push && !in_pop) begin
      in_count_next = in_count + 2'd1;
    end else if (in_pop && !in_push) begin
      in_count_next = in_count - 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_count      <= 2'd0;
      in_ready_flag <= 1'b0;
    end else begin
      in_count      <= in_count_next;
      in_ready_flag <= in_count_next != 2'd2;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_pop && in_count == 2'd2) begin
      in_head <= in_second;
    end else if (in_push && (in_pop || in_count == 2'd0)) begin
      in_head <= ring_in_data;
    end
    if (in_push) begin
      in_second <= ring_in_data;
    end
  end

  // ==========================================================================
  // Flit decode
  // ==========================================================================

  logic [5:0]  head_destination;
  logic [1:0]  head_type;
  logic [5:0]  head_source;
  logic [15:0] head_address;
  logic [31:0] head_data;
  logic        head_valid;
  logic        head_is_access;

  assign head_destination = in_head[63:58];
  assign head_type        = in_head[57:56];
  assign head_source      = in_head[55:50];
  assign head_address     = in_head[47:32];
  assign head_data        = in_head[31:0];
  assign head_valid       = in_count != 2'd0;
  assign head_is_access   = (head_type == TYPE_READ || head_type == TYPE_WRITE) && head_destination == ring_id;

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // busy covers an access from the cycle its flit leaves the input buffer
  // until its response is loaded into the output register. Flits behind it
  // wait, so the response leaves ahead of them.
  logic                busy;
  logic                request;
  logic                response_pending;
  logic                no_unit;
  logic                held_write;
  logic [NUM_SLICES:0] held_unit;
  logic [5:0]          held_source;
  logic [15:0]         held_address;
  logic [31:0]         held_data;
  logic [1:0]          held_status;
  logic [31:0]         held_response;
  logic                acknowledge;
  logic                acknowledge_sync;
  logic [1:0]          agent_status;
  logic [31:0]         agent_data;
  logic [1:0]          response_status;
  logic [31:0]         response_data;
  logic                out_free;
  logic                start;
  logic                start_no_unit;
  logic                pass;
  logic                send_response;

  assign out_free      = !ring_out_valid || ring_out_ready;
  assign start         = head_valid && head_is_access && !busy && !acknowledge_sync;
  assign start_no_unit = head_address[11:8] > LAST_UNIT;
  assign pass          = head_valid && !head_is_access && !busy && out_free;
  assign send_response = response_pending && out_free;
  assign in_pop        = start || pass;

  ddp_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      busy             <= 1'b0;
      request          <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        if (start_no_unit) begin
          response_pending <= 1'b1;
        end else begin
          request <= 1'b1;
        end
      end
      if (request && acknowledge_sync) begin
        request          <= 1'b0;
        response_pending <= 1'b1;
      end
      if (send_response) begin
        busy             <= 1'b0;
        response_pending <= 1'b0;
      end
    end
  end

  // Request fields, with the unit decoded here so that the core side takes
  // them without logic on the crossing
  always_ff @(posedge ring_clk) begin
    if (start) begin
      held_write   <= head_type == TYPE_WRITE;
      held_unit    <= (NUM_SLICES + 1)'(1) << head_address[11:8];
      held_source  <= head_source;
      held_address <= head_address;
      held_data    <= head_data;
      no_unit      <= start_no_unit;
    end
  end

  // The agent holds its response fields while acknowledge is high, and the
  // synchronized acknowledge loads them here.
  always_ff @(posedge ring_clk) begin
    if (request && acknowledge_sync) begin
      held_status   <= agent_status;
      held_response <= agent_data;
    end
  end

  assign response_status = no_unit ? STATUS_NO_UNIT : held_status;
  assign response_data   = no_unit ? 32'd0 : held_response;

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else if (out_free) begin
      ring_out_valid <= send_response || pass;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send_response) begin
      ring_out_data <= {held_source, TYPE_RESPONSE, ring_id, response_status, held_address, response_data};
    end else if (pass) begin
      ring_out_data <= in_head;
    end
  end

  // ==========================================================================
  // Core-side agent
  // ==========================================================================

  ddp_ring_agent u_agent (
    .clk              (clk),
    .agent_reset      (agent_reset),
    .core_reset       (core_reset),
    .request          (request),
    .request_write    (held_write),
    .request_unit     (held_unit),
    .request_register (held_address[5:0]),
    .request_data     (held_data),
    .acknowledge      (acknowledge),
    .response_status  (agent_status),
    .response_data    (agent_data),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata)
  );

endmodule
