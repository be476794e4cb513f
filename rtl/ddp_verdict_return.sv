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

  // vd_data is {source, frame, dup}. Lane d of every origin carries shard d.
  // The return register is kept once per origin, so that each copy can stand
  // near its origin slice. keep stops synthesis from merging the lane copies.
  for (genvar shard = 0; shard < NUM_SLICES; shard++) begin : g_shard

    logic [SHARD_BITS-1:0] origin;
    logic [VR_LANE-1:0]    lane;

    assign origin = vd_data[shard][VD_BITS-1 -: SHARD_BITS];
    assign lane   = vd_data[shard][VR_LANE-1:0];

    for (genvar target = 0; target < NUM_SLICES; target++) begin : g_origin

      logic               match;
      logic               valid_q;
      logic [VR_LANE-1:0] lane_q;

      assign match = vd_valid[shard] && origin == SHARD_BITS'(target);

      always_ff @(posedge clk) begin
        if (reset) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= match;
        end
      end

      (* keep *)
      always_ff @(posedge clk) begin
        lane_q <= lane;
      end

      assign vr_valid[target][shard]                   = valid_q;
      assign vr_data[target][VR_LANE*shard +: VR_LANE] = lane_q;

    end

  end

endmodule
