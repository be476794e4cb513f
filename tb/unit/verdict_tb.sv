// ============================================================================
// verdict_tb.sv  Verdict table: out-of-order lanes, reports in frame order
// ============================================================================

module verdict_tb;
  import ddp_pkg::*;

  localparam int FRAMES_TO_RUN = 3000;

  logic                          clk = 1'b0;
  logic                          reset;
  logic [NUM_SLICES-1:0]         lane_valid;
  logic [NUM_SLICES*VR_LANE-1:0] lane_data;
  logic                          st_valid;
  logic                          st_dup;
  logic [FRAME_BITS:0]           reported_seq;
  logic [FRAMES-1:0]             dup_flags;

  always #1 clk = ~clk;

  ddp_verdict_table u_dut (
    .clk          (clk),
    .reset        (reset),
    .lane_valid   (lane_valid),
    .lane_data    (lane_data),
    .st_valid     (st_valid),
    .st_dup       (st_dup),
    .reported_seq (reported_seq),
    .dup_flags    (dup_flags)
  );

  logic dup_of [FRAMES_TO_RUN];
  int   arrival [FRAMES_TO_RUN];
  int   reported;
  int   errors;
  int   cycle;
  int   stalls;

  // A report must come in the cycle after the oldest frame's verdict is in
  // the lane register, or right after the previous report.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      if (st_valid) begin
        if (reported >= FRAMES_TO_RUN || st_dup !== dup_of[reported]) begin
          errors++;
          $display("verdict_tb: report %0d dup %b", reported, st_dup);
        end
        reported++;
      end else if (reported < FRAMES_TO_RUN && arrival[reported] >= 0 && arrival[reported] <= cycle) begin
        stalls++;
      end
    end
  end

  initial begin
    int next_frame;
    int window_start;
    logic delivered [FRAMES_TO_RUN];
    errors     = 0;
    reported   = 0;
    stalls     = 0;
    cycle      = 0;
    reset      = 1'b1;
    lane_valid = '0;
    lane_data  = '0;
    for (int f = 0; f < FRAMES_TO_RUN; f++) begin
      dup_of[f]    = 1'($urandom);
      arrival[f]   = -1;
      delivered[f] = 1'b0;
    end
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Verdicts of up to 32 frames in flight return in random order, up to
    // eight in one cycle; a frame enters the window only once the report
    // of the frame 32 numbers earlier has been seen.
    window_start = 0;
    next_frame   = 0;
    while (reported < FRAMES_TO_RUN && cycle < 100000) begin
      @(negedge clk);
      lane_valid = '0;
      while (next_frame < FRAMES_TO_RUN && next_frame < reported + 32) begin
        next_frame++;
      end
      for (int lane = 0; lane < NUM_SLICES; lane++) begin
        int f;
        if ($urandom % 3 != 0 && next_frame > reported) begin
          f = reported + $urandom % (next_frame - reported);
          if (!delivered[f]) begin
            delivered[f]                 = 1'b1;
            arrival[f]                   = cycle + 1;
            lane_valid[lane]             = 1'b1;
            lane_data[VR_LANE*lane +: 6] = {5'(f), dup_of[f]};
          end
        end
      end
    end
    @(negedge clk);
    lane_valid = '0;
    repeat (5) @(negedge clk);

    if (stalls != 0) begin
      errors++;
    end
    if (reported != FRAMES_TO_RUN) begin
      errors++;
      $display("verdict_tb: %0d reports for %0d frames", reported, FRAMES_TO_RUN);
    end
    $display("verdict_tb: %0d frames, %0d cycles in which the oldest verdict waited", reported, stalls);
    if (errors == 0) begin
      $display("verdict_tb: PASS");
    end else begin
      $display("verdict_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
