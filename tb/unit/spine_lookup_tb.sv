// ============================================================================
// spine_lookup_tb.sv  Crossbar, credits and verdict return
// ============================================================================

module spine_lookup_tb;
  import ddp_pkg::*;

  localparam int QUEUE_DEPTH  = 4;
  localparam int RANDOM_CYCLES = 20000;
  localparam int HOT_CYCLES    = 4000;

  logic clk = 1'b0;
  logic reset;

  always #1 clk = ~clk;

  logic [NUM_SLICES-1:0]                         lq_valid;
  logic [NUM_SLICES-1:0][LQ_BITS-1:0]            lq_data;
  logic [NUM_SLICES-1:0]                         lq_ready;
  logic [NUM_SLICES-1:0]                         lk_valid;
  logic [NUM_SLICES-1:0][LK_BITS-1:0]            lk_data;
  logic [NUM_SLICES-1:0]                         lk_credit;
  logic [NUM_SLICES-1:0]                         vd_valid;
  logic [NUM_SLICES-1:0][VD_BITS-1:0]            vd_data;
  logic [NUM_SLICES-1:0][NUM_SLICES-1:0]         vr_valid;
  logic [NUM_SLICES-1:0][NUM_SLICES*VR_LANE-1:0] vr_data;

  ddp_xbar u_xbar (
    .clk       (clk),
    .reset     (reset),
    .lq_valid  (lq_valid),
    .lq_data   (lq_data),
    .lq_ready  (lq_ready),
    .lk_valid  (lk_valid),
    .lk_data   (lk_data),
    .lk_credit (lk_credit)
  );

  ddp_verdict_return u_verdicts (
    .clk      (clk),
    .reset    (reset),
    .vd_valid (vd_valid),
    .vd_data  (vd_data),
    .vr_valid (vr_valid),
    .vr_data  (vr_data)
  );

  // ==========================================================================
  // Traffic mode
  // ==========================================================================

  // 0 idle, 1 random shards and gaps, 2 every source into shard 0, 3 source
  // 0 alone into shard 0
  int mode;
  int errors;
  int cycle;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("spine_lookup_tb: cycle %0d: %s", cycle, text);
    end
  endtask

  // ==========================================================================
  // Source slices
  // ==========================================================================

  // Launch rule of the slice: registered copy of lq_ready, no launch in two
  // consecutive cycles, at most 32 frames outstanding.
  logic [NUM_SLICES-1:0] ready_copy;
  int                    next_frame  [NUM_SLICES];
  int                    outstanding [NUM_SLICES];
  logic                  frame_busy  [NUM_SLICES][FRAMES];
  int                    frame_shard [NUM_SLICES][FRAMES];
  logic [LQ_BITS-SHARD_BITS-1:0] expected [NUM_SLICES][NUM_SLICES][$];
  int                    sent;
  int                    verdicts;

  always_ff @(posedge clk) begin
    for (int source = 0; source < NUM_SLICES; source++) begin
      logic                  launch;
      int                    shard;
      logic [SET_BITS-1:0]   set_bits;
      logic [TAG_BITS-1:0]   tag_bits;
      logic [FRAME_BITS-1:0] frame;

      if (reset) begin
        ready_copy[source] <= 1'b0;
        lq_valid[source]   <= 1'b0;
      end else begin
        ready_copy[source] <= lq_ready[source];
        launch = ready_copy[source] && !lq_valid[source] && outstanding[source] < FRAMES
                 && !frame_busy[source][next_frame[source]];
        case (mode)
          1: begin
            launch = launch && ($urandom_range(3) != 0);
            shard  = $urandom_range(NUM_SLICES - 1);
          end
          2: begin
            shard = 0;
          end
          3: begin
            launch = launch && source == 0;
            shard  = 0;
          end
          default: begin
            launch = 1'b0;
            shard  = 0;
          end
        endcase
        lq_valid[source] <= launch;
        if (launch) begin
          set_bits = SET_BITS'($urandom);
          tag_bits = {15'($urandom), 32'($urandom)};
          frame    = FRAME_BITS'(next_frame[source]);
          lq_data[source] <= {SHARD_BITS'(shard), set_bits, tag_bits, frame};
          expected[source][shard].push_back({set_bits, tag_bits, frame});
          frame_busy[source][frame]  = 1'b1;
          frame_shard[source][frame] = shard;
          next_frame[source]         = (next_frame[source] + 1) % FRAMES;
          outstanding[source]++;
          sent++;
        end
      end
    end
  end

  // ==========================================================================
  // Shard slices
  // ==========================================================================

  // As in the slice: lk input register, a four-entry queue taken in read
  // slots with a bypass when it is empty, the credit from the take through
  // the lk_credit flop, and a verdict three cycles after the take.
  logic [NUM_SLICES-1:0]               lk_valid_q;
  logic [NUM_SLICES-1:0][LK_BITS-1:0]  lk_data_q;
  logic [NUM_SLICES-1:0][2:0]          verdict_valid;
  logic [NUM_SLICES-1:0][2:0][VD_BITS-1:0] verdict_data;
  logic [LK_BITS-1:0]                  queue [NUM_SLICES][$];
  int                                  grants [NUM_SLICES];
  int                                  hot_grants;
  logic                                slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      lk_valid_q    <= '0;
      lk_credit     <= '0;
      verdict_valid <= '0;
      vd_valid      <= '0;
      slot          <= 1'b0;
      for (int shard = 0; shard < NUM_SLICES; shard++) begin
        queue[shard].delete();
      end
    end else begin
      slot <= !slot;
      lk_valid_q <= lk_valid;
      lk_data_q  <= lk_data;
      for (int shard = 0; shard < NUM_SLICES; shard++) begin
        logic take;
        logic [LK_BITS-1:0] lookup;

        if (lk_valid_q[shard]) begin
          queue[shard].push_back(lk_data_q[shard]);
        end
        take = !slot && queue[shard].size() > 0 && (mode != 1 || $urandom_range(3) != 0);
        lk_credit[shard] <= take;
        verdict_valid[shard] <= {verdict_valid[shard][1:0], take};
        verdict_data[shard][2:1] <= verdict_data[shard][1:0];
        if (take) begin
          lookup = queue[shard].pop_front();
          verdict_data[shard][0] <= {lookup[LK_BITS-1 -: SHARD_BITS], lookup[FRAME_BITS-1:0], lookup[FRAME_BITS]};
        end
        if (queue[shard].size() > QUEUE_DEPTH) begin
          fail($sformatf("shard %0d queue holds %0d lookups", shard, queue[shard].size()));
        end
        vd_valid[shard] <= verdict_valid[shard][2];
        vd_data[shard]  <= verdict_data[shard][2];
      end
    end
  end

  // Every lookup is the oldest request of its source to this shard.
  always @(posedge clk) begin
    if (!reset) begin
      for (int shard = 0; shard < NUM_SLICES; shard++) begin
        if (lk_valid[shard]) begin
          int source;
          source = int'(lk_data[shard][LK_BITS-1 -: SHARD_BITS]);
          grants[source]++;
          if (shard == 0 && mode == 2) begin
            hot_grants++;
          end
          if (expected[source][shard].size() == 0) begin
            fail($sformatf("shard %0d: lookup from source %0d that sent none", shard, source));
          end else if (expected[source][shard][0] != lk_data[shard][LK_BITS-SHARD_BITS-1:0]) begin
            fail($sformatf("shard %0d: lookup from source %0d out of order or corrupted", shard, source));
            void'(expected[source][shard].pop_front());
          end else begin
            void'(expected[source][shard].pop_front());
          end
        end
      end
    end
  end

  // ==========================================================================
  // Origin slices
  // ==========================================================================

  logic [NUM_SLICES-1:0][NUM_SLICES-1:0]         vr_valid_q;
  logic [NUM_SLICES-1:0][NUM_SLICES*VR_LANE-1:0] vr_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      vr_valid_q <= '0;
    end else begin
      vr_valid_q <= vr_valid;
      vr_data_q  <= vr_data;
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      for (int origin = 0; origin < NUM_SLICES; origin++) begin
        for (int lane = 0; lane < NUM_SLICES; lane++) begin
          if (vr_valid_q[origin][lane]) begin
            int frame;
            frame = int'(vr_data_q[origin][VR_LANE*lane+1 +: FRAME_BITS]);
            if (!frame_busy[origin][frame]) begin
              fail($sformatf("origin %0d lane %0d: verdict for idle frame %0d", origin, lane, frame));
            end else if (frame_shard[origin][frame] != lane) begin
              fail($sformatf("origin %0d: frame %0d verdict on lane %0d", origin, frame, lane));
            end
            frame_busy[origin][frame] = 1'b0;
            outstanding[origin]--;
            verdicts++;
          end
        end
      end
    end
  end

  // A request must find the entry at the FIFO's write pointer free.
  for (genvar source = 0; source < NUM_SLICES; source++) begin : g_overflow
    always @(posedge clk) begin
      if (!reset && lq_valid[source]
          && (u_xbar.g_source[source].u_fifo.occupied & u_xbar.g_source[source].u_fifo.write_select) != '0) begin
        fail($sformatf("source %0d FIFO overflow", source));
      end
    end
  end

  // A lone source sees the lookup two edges after its request.
  int lone_launches [$];
  int lone_lookups;

  always @(posedge clk) begin
    if (!reset && mode == 3) begin
      if (lq_valid[0]) begin
        lone_launches.push_back(cycle);
      end
      if (lk_valid[0]) begin
        lone_lookups++;
        if (lone_launches.size() == 0) begin
          fail("lone source: lookup without a request");
        end else if (cycle - lone_launches.pop_front() != 2) begin
          fail("lone source: lookup not two cycles after its request");
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int low;
    int high;
    int grants_before [NUM_SLICES];
    int hot_start;

    errors     = 0;
    sent       = 0;
    verdicts   = 0;
    hot_grants = 0;
    cycle      = 0;
    mode       = 0;
    for (int source = 0; source < NUM_SLICES; source++) begin
      next_frame[source]  = 0;
      outstanding[source] = 0;
      grants[source]      = 0;
      for (int frame = 0; frame < FRAMES; frame++) begin
        frame_busy[source][frame] = 1'b0;
      end
    end

    reset = 1'b1;
    repeat (4) @(posedge clk);
    reset <= 1'b0;

    // Random shards
    mode = 1;
    repeat (RANDOM_CYCLES) @(posedge clk);
    mode = 0;
    repeat (100) @(posedge clk);
    $display("spine_lookup_tb: random: %0d requests, %0d verdicts", sent, verdicts);
    if (sent != verdicts) begin
      fail($sformatf("%0d requests without a verdict", sent - verdicts));
    end

    // Every source into shard 0: the shard must run at one lookup in two
    // cycles and the grants must rotate.
    for (int source = 0; source < NUM_SLICES; source++) begin
      grants_before[source] = grants[source];
    end
    mode = 2;
    repeat (200) @(posedge clk);
    hot_grants = 0;
    hot_start  = cycle;
    for (int source = 0; source < NUM_SLICES; source++) begin
      grants_before[source] = grants[source];
    end
    repeat (HOT_CYCLES) @(posedge clk);
    low  = HOT_CYCLES;
    high = 0;
    for (int source = 0; source < NUM_SLICES; source++) begin
      int count;
      count = grants[source] - grants_before[source];
      low   = count < low ? count : low;
      high  = count > high ? count : high;
    end
    $display("spine_lookup_tb: hot shard: %0d grants in %0d cycles, per source %0d to %0d",
             hot_grants, cycle - hot_start, low, high);
    if (high - low > 1) begin
      fail("round robin is not fair");
    end
    if (hot_grants < HOT_CYCLES / 2 - 2) begin
      fail("credits hold the shard below one lookup in two cycles");
    end
    mode = 0;
    repeat (100) @(posedge clk);
    if (sent != verdicts) begin
      fail($sformatf("%0d requests without a verdict", sent - verdicts));
    end

    // One source into one shard: lq_ready and the credits must let it
    // launch in every other cycle.
    lone_lookups = 0;
    mode = 3;
    repeat (HOT_CYCLES) @(posedge clk);
    mode = 0;
    $display("spine_lookup_tb: lone source: %0d lookups in %0d cycles", lone_lookups, HOT_CYCLES);
    if (lone_lookups < HOT_CYCLES / 2 - 2) begin
      fail("a lone source runs below one lookup in two cycles");
    end
    repeat (100) @(posedge clk);
    if (sent != verdicts) begin
      fail($sformatf("%0d requests without a verdict", sent - verdicts));
    end

    if (errors == 0) begin
      $display("spine_lookup_tb: PASS");
    end else begin
      $display("spine_lookup_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
