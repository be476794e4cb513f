// ============================================================================
// ddp_xbar.sv  Request crossbar and per-shard credit allocator
// ============================================================================

module ddp_xbar
  import ddp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic [NUM_SLICES-1:0]                lq_valid,
  input  logic [NUM_SLICES-1:0][LQ_BITS-1:0]   lq_data,
  output logic [NUM_SLICES-1:0]                lq_ready,
  output logic [NUM_SLICES-1:0]                lk_valid,
  output logic [NUM_SLICES-1:0][LK_BITS-1:0]   lk_data,
  input  logic [NUM_SLICES-1:0]                lk_credit
);

  localparam int CREDITS      = 4;
  localparam int PAYLOAD_BITS = LQ_BITS - SHARD_BITS;

  // Source FIFO heads, seen by every arbiter
  logic [NUM_SLICES-1:0]   head_target [NUM_SLICES];
  logic [LK_BITS-1:0]      head_lookup [NUM_SLICES];
  logic [NUM_SLICES-1:0]   pop;

  // Grants, indexed [shard][source]
  logic [NUM_SLICES-1:0]   grant [NUM_SLICES];

  // ==========================================================================
  // Source FIFOs
  // ==========================================================================

  // Two entries per source. The head is always entry 0 and keeps its target
  // shard decoded, so the arbiters start from flops.
  for (genvar source = 0; source < NUM_SLICES; source++) begin : g_source

    logic [1:0]              count;
    logic [PAYLOAD_BITS-1:0] head_payload;
    logic [LQ_BITS-1:0]      second;
    logic [SHARD_BITS-1:0]   incoming_shard;
    logic [SHARD_BITS-1:0]   second_shard;

    assign incoming_shard = lq_data[source][LQ_BITS-1 -: SHARD_BITS];
    assign second_shard   = second[LQ_BITS-1 -: SHARD_BITS];

    always_ff @(posedge clk) begin
      if (reset) begin
        count                <= 2'd0;
        head_target[source]  <= '0;
        lq_ready[source]     <= 1'b0;
      end else begin
        case ({pop[source], lq_valid[source]})
          2'b01: begin
            count            <= count + 2'd1;
            lq_ready[source] <= 1'b0;
            if (count == 2'd0) begin
              head_target[source] <= NUM_SLICES'(1) << incoming_shard;
            end
          end
          2'b10: begin
            count            <= count - 2'd1;
            lq_ready[source] <= count == 2'd1;
            if (count == 2'd2) begin
              head_target[source] <= NUM_SLICES'(1) << second_shard;
            end else begin
              head_target[source] <= '0;
            end
          end
          2'b11: begin
            lq_ready[source] <= 1'b0;
            if (count == 2'd2) begin
              head_target[source] <= NUM_SLICES'(1) << second_shard;
            end else begin
              head_target[source] <= NUM_SLICES'(1) << incoming_shard;
            end
          end
          default: begin
            lq_ready[source] <= count == 2'd0;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (pop[source] && count == 2'd2) begin
        head_payload <= second[PAYLOAD_BITS-1:0];
      end else if (lq_valid[source] && (pop[source] || count == 2'd0)) begin
        head_payload <= lq_data[source][PAYLOAD_BITS-1:0];
      end
      if (lq_valid[source]) begin
        second <= lq_data[source];
      end
    end

    assign head_lookup[source] = {SHARD_BITS'(source), head_payload};

    logic [NUM_SLICES-1:0] granted_by;

    for (genvar shard = 0; shard < NUM_SLICES; shard++) begin : g_grant
      assign granted_by[shard] = grant[shard][source];
    end

    assign pop[source] = granted_by != '0;

  end

  // ==========================================================================
  // Arbiters and credits, one per shard
  // ==========================================================================

  for (genvar shard = 0; shard < NUM_SLICES; shard++) begin : g_shard

    logic                  credit_q;
    logic [2:0]            credits;
    logic [NUM_SLICES-1:0] request;
    logic [NUM_SLICES-1:0] request_above;
    logic [NUM_SLICES-1:0] above;
    logic                  granted;

    // Credit count
    always_ff @(posedge clk) begin
      if (reset) begin
        credit_q <= 1'b0;
        credits  <= 3'(CREDITS);
      end else begin
        credit_q <= lk_credit[shard];
        case ({granted, credit_q})
          2'b10:   credits <= credits - 3'd1;
          2'b01:   credits <= credits + 3'd1;
          default: credits <= credits;
        endcase
      end
    end

    // Round-robin grant, sources after the last grant first
    for (genvar source = 0; source < NUM_SLICES; source++) begin : g_request
      assign request[source] = head_target[source][shard];
    end

    always_comb begin
      request_above = request & above;
      if (credits == 3'd0) begin
        grant[shard] = '0;
      end else if (request_above != '0) begin
        grant[shard] = request_above & (~request_above + 1'b1);
      end else begin
        grant[shard] = request & (~request + 1'b1);
      end
    end

    assign granted = grant[shard] != '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        above <= '1;
      end else if (granted) begin
        above <= ~((grant[shard] << 1) - 1'b1);
      end
    end

    // The grant drives the shard slice's lk port straight from the source
    // FIFO head, and the slice's lk input register takes it at the next edge.
    logic [LK_BITS-1:0] lookup;

    always_comb begin
      lookup = '0;
      for (int source = 0; source < NUM_SLICES; source++) begin
        lookup = lookup | ({LK_BITS{grant[shard][source]}} & head_lookup[source]);
      end
    end

    assign lk_data[shard] = lookup;

    assign lk_valid[shard] = granted;

  end

endmodule
