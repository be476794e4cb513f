// ============================================================================
// ddp_reset_sync.sv  Core and ring reset synchronizers and distribution
// ============================================================================

module ddp_reset_sync
  import ddp_pkg::*;
(
  input  logic                  clk,
  input  logic                  ring_clk,
  input  logic                  rst_n,
  input  logic                  ring_rst_n,
  output logic [NUM_SLICES-1:0] slice_srst_n,
  output logic                  core_reset,
  output logic                  ring_reset,
  output logic                  agent_reset
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic core_sync_n;

  ddp_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (rst_n),
    .sync_out (core_sync_n)
  );

  // Distribution tree, three flops to every slice and to the spine. Index
  // NUM_SLICES is the spine's branch.
  logic                  stage1_n;
  logic [NUM_SLICES:0]   stage2_n;
  logic [NUM_SLICES:0]   stage3_n;

  always_ff @(posedge clk) begin
    stage1_n <= core_sync_n;
    stage2_n <= {(NUM_SLICES + 1){stage1_n}};
    stage3_n <= stage2_n;
  end

  assign slice_srst_n = stage3_n[NUM_SLICES-1:0];

  // Every slice registers srst_n once more at its pin. The spine's branch
  // gets the same extra flop, so the spine and the slices leave reset on
  // the same edge.
  always_ff @(posedge clk) begin
    core_reset <= !stage3_n[NUM_SLICES];
  end

  // ==========================================================================
  // Ring reset, into ring_clk and into clk
  // ==========================================================================

  logic ring_sync_n;
  logic agent_sync_n;

  ddp_sync #(
    .RESET_VALUE (1'b0)
  ) u_ring_sync (
    .clk      (ring_clk),
    .reset    (1'b0),
    .async_in (ring_rst_n),
    .sync_out (ring_sync_n)
  );

  ddp_sync #(
    .RESET_VALUE (1'b0)
  ) u_agent_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (ring_rst_n),
    .sync_out (agent_sync_n)
  );

  assign ring_reset  = !ring_sync_n;
  assign agent_reset = !agent_sync_n;

endmodule
