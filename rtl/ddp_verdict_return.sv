// ============================================================================
// ddp_verdict_return.sv  Shard verdicts back to their origin slices
// ============================================================================

module ddp_verdict_return
  import ddp_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic [NUM_SLICES-1:0]                    vd_valid,
  input  logic [NUM_SLICES-1:0][VD_BITS-1:0]       vd_data,
  output logic [NUM_SLICES-1:0][NUM_SLICES-1:0]    vr_valid,
  output logic [NUM_SLICES-1:0][NUM_SLICES*VR_LANE-1:0] vr_data
);

  // vd_data is {source, frame, dup}. Lane d of every origin carries shard d.
  logic [NUM_SLICES-1:0][NUM_SLICES-1:0] lane_valid_q;
  logic [NUM_SLICES-1:0][VR_LANE-1:0]    lane_data_q;

  // ==========================================================================
  // Return registers, decoded by origin
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int shard = 0; shard < NUM_SLICES; shard++) begin
      for (int origin = 0; origin < NUM_SLICES; origin++) begin
        if (reset) begin
          lane_valid_q[shard][origin] <= 1'b0;
        end else begin
          lane_valid_q[shard][origin] <= vd_valid[shard] && (vd_data[shard][VD_BITS-1 -: SHARD_BITS] == origin[SHARD_BITS-1:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int shard = 0; shard < NUM_SLICES; shard++) begin
      lane_data_q[shard] <= vd_data[shard][VR_LANE-1:0];
    end
  end

  // ==========================================================================
  // Lanes to the origin slices
  // ==========================================================================

  always_comb begin
    for (int origin = 0; origin < NUM_SLICES; origin++) begin
      for (int shard = 0; shard < NUM_SLICES; shard++) begin
        vr_valid[origin][shard]                    = lane_valid_q[shard][origin];
        vr_data[origin][VR_LANE*shard +: VR_LANE] = lane_data_q[shard];
      end
    end
  end

endmodule
