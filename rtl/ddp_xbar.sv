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

  // ==========================================================================
  // Source FIFOs
  // ==========================================================================

  // Two entries per source. The head is always entry 0 and keeps its target
  // decoded, so the arbiters read flops only. lq_data is {shard, payload}.
  logic [NUM_SLICES-1:0][1:0]              fifo_count;
  logic [NUM_SLICES-1:0][PAYLOAD_BITS-1:0] head_payload;
  logic [NUM_SLICES-1:0][NUM_SLICES-1:0]   head_target;
  logic [NUM_SLICES-1:0][LQ_BITS-1:0]      second_entry;
  logic [NUM_SLICES-1:0]                   pop;

  function automatic logic [NUM_SLICES-1:0] decode_shard(input logic [SHARD_BITS-1:0] shard);
    logic [NUM_SLICES-1:0] target;
    target        = '0;
    target[shard] = 1'b1;
    return target;
  endfunction

  always_ff @(posedge clk) begin
    for (int source = 0; source < NUM_SLICES; source++) begin
      if (reset) begin
        fifo_count[source]  <= 2'd0;
        head_target[source] <= '0;
        lq_ready[source]    <= 1'b0;
      end else begin
        case ({pop[source], lq_valid[source]})
          2'b01: begin
            fifo_count[source] <= fifo_count[source] + 2'd1;
            lq_ready[source]   <= 1'b0;
            if (fifo_count[source] == 2'd0) begin
              head_target[source] <= decode_shard(lq_data[source][LQ_BITS-1 -: SHARD_BITS]);
            end
          end
          2'b10: begin
            fifo_count[source] <= fifo_count[source] - 2'd1;
            lq_ready[source]   <= (fifo_count[source] == 2'd1);
            if (fifo_count[source] == 2'd2) begin
              head_target[source] <= decode_shard(second_entry[source][LQ_BITS-1 -: SHARD_BITS]);
            end else begin
              head_target[source] <= '0;
            end
          end
          2'b11: begin
            lq_ready[source] <= 1'b0;
            if (fifo_count[source] == 2'd2) begin
              head_target[source] <= decode_shard(second_entry[source][LQ_BITS-1 -: SHARD_BITS]);
            end else begin
              head_target[source] <= decode_shard(lq_data[source][LQ_BITS-1 -: SHARD_BITS]);
            end
          end
          default: begin
            lq_ready[source] <= (fifo_count[source] == 2'd0);
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < NUM_SLICES; source++) begin
      if (pop[source] && fifo_count[source] == 2'd2) begin
        head_payload[source] <= second_entry[source][PAYLOAD_BITS-1:0];
      end else if (lq_valid[source] && (pop[source] || fifo_count[source] == 2'd0)) begin
        head_payload[source] <= lq_data[source][PAYLOAD_BITS-1:0];
      end

      if (lq_valid[source]) begin
        second_entry[source] <= lq_data[source];
      end
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [NUM_SLICES-1:0]       credit_q;
  logic [NUM_SLICES-1:0][2:0]  credits;
  logic [NUM_SLICES-1:0]       grant_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= '0;
    end else begin
      credit_q <= lk_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int shard = 0; shard < NUM_SLICES; shard++) begin
      if (reset) begin
        credits[shard] <= 3'(CREDITS);
      end else begin
        case ({grant_any[shard], credit_q[shard]})
          2'b10:   credits[shard] <= credits[shard] - 3'd1;
          2'b01:   credits[shard] <= credits[shard] + 3'd1;
          default: credits[shard] <= credits[shard];
        endcase
      end
    end
  end

  // ==========================================================================
  // Round-robin arbiters, one per shard
  // ==========================================================================

  // above[shard] marks the sources after the last one granted; they win
  // before the rest, so every waiting head is granted within eight grants.
  logic [NUM_SLICES-1:0][NUM_SLICES-1:0] request;
  logic [NUM_SLICES-1:0][NUM_SLICES-1:0] grant;
  logic [NUM_SLICES-1:0][NUM_SLICES-1:0] above;

  function automatic logic [NUM_SLICES-1:0] lowest_set(input logic [NUM_SLICES-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  always_comb begin
    for (int shard = 0; shard < NUM_SLICES; shard++) begin
      for (int source = 0; source < NUM_SLICES; source++) begin
        request[shard][source] = head_target[source][shard];
      end
      if (credits[shard] == 3'd0) begin
        grant[shard] = '0;
      end else if ((request[shard] & above[shard]) != '0) begin
        grant[shard] = lowest_set(request[shard] & above[shard]);
      end else begin
        grant[shard] = lowest_set(request[shard]);
      end
      grant_any[shard] = grant[shard] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int shard = 0; shard < NUM_SLICES; shard++) begin
      if (reset) begin
        above[shard] <= '1;
      end else if (grant_any[shard]) begin
        above[shard] <= ~((grant[shard] << 1) - 1'b1);
      end
    end
  end

  always_comb begin
    for (int source = 0; source < NUM_SLICES; source++) begin
      pop[source] = 1'b0;
      for (int shard = 0; shard < NUM_SLICES; shard++) begin
        pop[source] = pop[source] | grant[shard][source];
      end
    end
  end

  // ==========================================================================
  // Lookup drive
  // ==========================================================================

  // The grant drives the shard slice's lk port straight from the source
  // FIFO head, and the slice's lk input register takes it at the next edge.
  always_comb begin
    for (int shard = 0; shard < NUM_SLICES; shard++) begin
      lk_valid[shard] = grant_any[shard];
      lk_data[shard]  = '0;
      for (int source = 0; source < NUM_SLICES; source++) begin
        if (grant[shard][source]) begin
          lk_data[shard] = lk_data[shard] | {source[SHARD_BITS-1:0], head_payload[source]};
        end
      end
    end
  end

endmodule
