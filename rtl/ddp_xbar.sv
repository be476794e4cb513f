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

  // Heads indexed [source], requests and registered grants indexed
  // [shard][source]
  logic [NUM_SLICES-1:0][LK_BITS-1:0]    head_lookup;
  logic [NUM_SLICES-1:0][NUM_SLICES-1:0] head_request;
  logic [NUM_SLICES-1:0][NUM_SLICES-1:0] request;
  logic [NUM_SLICES-1:0][NUM_SLICES-1:0] grant_q;
  logic [NUM_SLICES-1:0]                 pop;

  // ==========================================================================
  // Source FIFOs
  // ==========================================================================

  for (genvar source = 0; source < NUM_SLICES; source++) begin : g_source

    logic [NUM_SLICES-1:0] granted_by;

    for (genvar shard = 0; shard < NUM_SLICES; shard++) begin : g_grant
      assign granted_by[shard] = grant_q[shard][source];
    end

    // A head targets one shard, so at most one arbiter grants it. The pop
    // follows the grant by one cycle.
    assign pop[source] = granted_by != '0;

    ddp_xbar_fifo #(
      .SOURCE (source)
    ) u_fifo (
      .clk          (clk),
      .reset        (reset),
      .lq_valid     (lq_valid[source]),
      .lq_data      (lq_data[source]),
      .lq_ready     (lq_ready[source]),
      .pop          (pop[source]),
      .head_request (head_request[source]),
      .head_lookup  (head_lookup[source])
    );

  end

  // ==========================================================================
  // Arbiters, one per shard
  // ==========================================================================

  for (genvar shard = 0; shard < NUM_SLICES; shard++) begin : g_shard

    for (genvar source = 0; source < NUM_SLICES; source++) begin : g_request
      assign request[shard][source] = head_request[source][shard];
    end

    ddp_xbar_arbiter u_arbiter (
      .clk         (clk),
      .reset       (reset),
      .request     (request[shard]),
      .head_lookup (head_lookup),
      .grant_q     (grant_q[shard]),
      .lk_valid    (lk_valid[shard]),
      .lk_data     (lk_data[shard]),
      .lk_credit   (lk_credit[shard])
    );

  end

endmodule
