// ============================================================================
// ddp_verdict_table.sv  Verdicts per frame number, reported in order
// ============================================================================

module ddp_verdict_table
  import ddp_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic [NUM_SLICES-1:0]            lane_valid,
  input  logic [NUM_SLICES*VR_LANE-1:0]    lane_data,
  output logic                             st_valid,
  output logic                             st_dup,
  output logic [FRAME_BITS:0]              reported_seq,
  output logic [FRAMES-1:0]                dup_flags
);

  // ==========================================================================
  // Lanes against the oldest unreported frame
  // ==========================================================================

  logic [FRAMES-1:0]     pending;
  logic [FRAMES-1:0]     arriving;
  logic [FRAMES-1:0]     arriving_dup;
  logic [FRAME_BITS-1:0] oldest;
  logic                  lane_hit;
  logic                  lane_hit_dup;
  logic                  report;
  logic                  report_dup;

  assign oldest = reported_seq[FRAME_BITS-1:0];

  always_comb begin
    arriving     = '0;
    arriving_dup = '0;
    lane_hit     = 1'b0;
    lane_hit_dup = 1'b0;
    for (int i = 0; i < NUM_SLICES; i++) begin
      if (lane_valid[i]) begin
        arriving[lane_data[VR_LANE*i+1 +: FRAME_BITS]]     = 1'b1;
        arriving_dup[lane_data[VR_LANE*i+1 +: FRAME_BITS]] = lane_data[VR_LANE*i];
        if (lane_data[VR_LANE*i+1 +: FRAME_BITS] == oldest) begin
          lane_hit     = 1'b1;
          lane_hit_dup = lane_data[VR_LANE*i];
        end
      end
    end
  end

  assign report     = pending[oldest] || lane_hit;
  assign report_dup = pending[oldest] ? dup_flags[oldest] : lane_hit_dup;

  // ==========================================================================
  // Table and report register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      pending      <= '0;
      reported_seq <= '0;
      st_valid     <= 1'b0;
      st_dup       <= 1'b0;
    end else begin
      for (int f = 0; f < FRAMES; f++) begin
        if (report && oldest == FRAME_BITS'(f)) begin
          pending[f] <= 1'b0;
        end else if (arriving[f]) begin
          pending[f] <= 1'b1;
        end
      end
      st_valid <= report;
      st_dup   <= report && report_dup;
      if (report) begin
        reported_seq <= reported_seq + 1'b1;
      end
    end
  end

  // The duplicate flag is kept after the report because the egress reads it
  // later.
  always_ff @(posedge clk) begin
    for (int f = 0; f < FRAMES; f++) begin
      if (arriving[f]) begin
        dup_flags[f] <= arriving_dup[f];
      end
    end
  end

endmodule
