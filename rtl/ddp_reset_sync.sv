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

  // Three flops to every slice's srst_n and to the spine. The slices
  // register srst_n once more at their pins, so the spine takes a fourth
  // flop and leaves reset on the same edge as the slices.
  logic stage1_n;
  logic stage2_n;
  logic stage3_n;

  always_ff @(posedge clk) begin
    stage1_n   <= core_sync_n;
    stage2_n   <= stage1_n;
    stage3_n   <= stage2_n;
    core_reset <= !stage3_n;
  end

  assign slice_srst_n = {NUM_SLICES{stage3_n}};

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
