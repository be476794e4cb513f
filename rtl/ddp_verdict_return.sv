// ============================================================================
// ddp_verdict_return.sv  Shard verdicts back to their origin slices
// ============================================================================

module ddp_verdict_return
  import ddp_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic [NUM_SLICES-1:0]                         vd_valid,
  input  logic [NUM_SLICES-1:0][VD_BITS-1:0]            vd_data,
  output logic [NUM_SLICES-1:0][NUM_SLICES-1:0]         vr_valid,
  output logic [NUM_SLICES-1:0][NUM_SLICES*VR_LANE-1:0] vr_data
);

  // vd_data is {source, frame, dup}. Lane d of every origin carries shard d,
  // and the return register keeps the valid bit already decoded by origin.
  for (genvar shard = 0; shard < NUM_SLICES; shard++) begin : g_shard

    logic [NUM_SLICES-1:0] origin_valid_q;
    logic [VR_LANE-1:0]    lane_q;
    logic [SHARD_BITS-1:0] origin;

    assign origin = vd_data[shard][VD_BITS-1 -: SHARD_BITS];

    always_ff @(posedge clk) begin
      if (reset) begin
        origin_valid_q <= '0;
      end else begin
        origin_valid_q <= {NUM_SLICES{vd_valid[shard]}} & (NUM_SLICES'(1) << origin);
      end
    end

    always_ff @(posedge clk) begin
      lane_q <= vd_data[shard][VR_LANE-1:0];
    end

    for (genvar target = 0; target < NUM_SLICES; target++) begin : g_origin
      assign vr_valid[target][shard]                    = origin_valid_q[target];
      assign vr_data[target][VR_LANE*shard +: VR_LANE] = lane_q;
    end

  end

endmodule
