// ============================================================================
// ddp_timebase.sv  Tick generator and spine copy of the tick count
// ============================================================================

module ddp_timebase
  import ddp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [15:0]           tick_div,
  output logic [NUM_SLICES-1:0] slice_tick,
  output logic [TIME_BITS-1:0]  time_now
);

  // ==========================================================================
  // Divider
  // ==========================================================================

  logic [15:0] count;
  logic        tick_q;

  // The compare is >= so that a TICK_DIV written below the current count
  // ends the period at once instead of after a wrap of the counter.
  always_ff @(posedge clk) begin
    if (reset) begin
      count  <= '0;
      tick_q <= 1'b0;
    end else if (count >= tick_div) begin
      count  <= '0;
      tick_q <= 1'b1;
    end else begin
      count  <= count + 16'd1;
      tick_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Distribution
  // ==========================================================================

  // Each slice gets its own flop, so that it can stand next to that slice's
  // ts_tick pin. keep stops synthesis from merging the eight copies.
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    logic copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        copy_q <= 1'b0;
      end else begin
        copy_q <= tick_q;
      end
    end

    assign slice_tick[slice] = copy_q;
  end

  // The spine's copy passes a second flop that stands for the slice's
  // ts_tick port register, so TIME_NOW and every slice's count step on the
  // same edge.
  logic branch_q;
  logic local_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      branch_q <= 1'b0;
      local_q  <= 1'b0;
    end else begin
      branch_q <= tick_q;
      local_q  <= branch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      time_now <= '0;
    end else if (local_q) begin
      time_now <= time_now + 1'b1;
    end
  end

endmodule
