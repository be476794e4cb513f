// ============================================================================
// spine_pipe_tb.sv  Replication pipe latency and tick distribution
// ============================================================================

module spine_pipe_tb;
  import ddp_pkg::*;

  localparam int REP_BITS = 552;

  logic clk = 1'b0;
  logic reset;

  always #1 clk = ~clk;

  int errors;
  int cycle;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("spine_pipe_tb: cycle %0d: %s", cycle, text);
    end
  endtask

  // ==========================================================================
  // Replication pipe, two stages as in the top
  // ==========================================================================

  logic [REP_BITS-1:0] rep_in;
  logic [REP_BITS-1:0] rep_middle;
  logic [REP_BITS-1:0] rep_out;
  logic [REP_BITS-1:0] history [$];

  ddp_replication_pipe #(
    .WIDTH (REP_BITS)
  ) u_rep_west (
    .clk      (clk),
    .data_in  (rep_in),
    .data_out (rep_middle)
  );

  ddp_replication_pipe #(
    .WIDTH (REP_BITS)
  ) u_rep_east (
    .clk      (clk),
    .data_in  (rep_middle),
    .data_out (rep_out)
  );

  // history holds rep_in of the last three cycles, each taken at the edge
  // that ends its cycle, so history[1] is rep_in of two cycles before the
  // cycle in which rep_out is checked.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    history.push_back(rep_in);
    if (history.size() > 3) begin
      void'(history.pop_front());
    end
  end

  always @(negedge clk) begin
    if (history.size() == 3 && rep_out !== history[1]) begin
      fail("rep_out is not rep_in of two cycles before");
    end
    for (int word = 0; word < REP_BITS / 32 + 1; word++) begin
      rep_in[32*word +: 32] = $urandom;
    end
  end

  // ==========================================================================
  // Time base
  // ==========================================================================

  logic [15:0]           tick_div;
  logic [NUM_SLICES-1:0] slice_tick;
  logic [TIME_BITS-1:0]  time_now;

  ddp_timebase u_timebase (
    .clk        (clk),
    .reset      (reset),
    .tick_div   (tick_div),
    .slice_tick (slice_tick),
    .time_now   (time_now)
  );

  // A slice registers ts_tick and counts the registered tick.
  logic [NUM_SLICES-1:0]                tick_q;
  logic [NUM_SLICES-1:0][TIME_BITS-1:0] slice_now;
  int                                   last_tick;
  int                                   tick_count;
  int                                   change_cycle;

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      if (reset) begin
        tick_q[slice]    <= 1'b0;
        slice_now[slice] <= '0;
      end else begin
        tick_q[slice] <= slice_tick[slice];
        if (tick_q[slice]) begin
          slice_now[slice] <= slice_now[slice] + 1'b1;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (!reset) begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if (slice_now[slice] != time_now) begin
          fail($sformatf("slice %0d now %0d, TIME_NOW %0d", slice, slice_now[slice], time_now));
        end
        if (slice_tick[slice] != slice_tick[0]) begin
          fail("ticks differ between slices");
        end
      end
      if (slice_tick[0]) begin
        if (cycle > change_cycle + 4 && last_tick > change_cycle && cycle - last_tick != int'(tick_div) + 1) begin
          fail($sformatf("tick after %0d cycles with TICK_DIV %0d", cycle - last_tick, tick_div));
        end
        last_tick = cycle;
        tick_count++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors     = 0;
    cycle      = 0;
    last_tick    = -1;
    change_cycle = 0;
    tick_count = 0;
    tick_div   = 16'd999;
    reset      = 1'b1;
    repeat (4) @(posedge clk);
    reset <= 1'b0;

    repeat (5000) @(posedge clk);
    foreach (tick_div_values[index]) begin
      @(negedge clk);
      tick_div     = tick_div_values[index];
      change_cycle = cycle;
      repeat (200) @(posedge clk);
    end
    $display("spine_pipe_tb: %0d ticks, TIME_NOW %0d", tick_count, time_now);
    if (tick_count < 100) begin
      fail("too few ticks");
    end

    if (errors == 0) begin
      $display("spine_pipe_tb: PASS");
    end else begin
      $display("spine_pipe_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  int tick_div_values [4] = '{0, 1, 7, 2};

endmodule
