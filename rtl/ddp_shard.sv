// ============================================================================
// ddp_shard.sv  Digest table shard with lookup pipeline
// ============================================================================

module ddp_shard (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        lookup_valid,
  input  logic [2:0]  lookup_source,
  input  logic [7:0]  lookup_set,
  input  logic [46:0] lookup_tag,
  input  logic [4:0]  lookup_frame,
  output logic        lookup_credit,
  output logic        verdict_valid,
  output logic [2:0]  verdict_source,
  output logic [4:0]  verdict_frame,
  output logic        verdict_dup,
  input  logic [15:0] now,
  input  logic [14:0] window,
  output logic        table_ready
);

  localparam int WAYS        = 8;
  localparam int LOOKUP_BITS = 63;

  // ==========================================================================
  // Slots, table clear and time base
  // ==========================================================================

  logic        write_slot;
  logic        clearing;
  logic [7:0]  clear_set;
  logic [15:0] now_q;
  logic [14:0] window_q;
  logic [15:0] oldest_q;
  logic        window_open_q;
  logic        window_wraps_q;
  logic [15:0] oldest;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot  <= 1'b0;
      clearing    <= 1'b1;
      clear_set   <= 8'd0;
      table_ready <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
      if (clearing) begin
        clear_set <= clear_set + 8'd1;
        if (clear_set == 8'hFF) begin
          clearing    <= 1'b0;
          table_ready <= 1'b1;
        end
      end
    end
  end

  // The live test needs a subtract and a compare on the stamp. Registering
  // the oldest live stamp turns it into two compares that run side by side,
  // which keeps the path from the macro outputs short.
  assign oldest = now - {1'b0, window} + 16'd1;

  always_ff @(posedge clk) begin
    now_q          <= now;
    window_q       <= window;
    oldest_q       <= oldest;
    window_open_q  <= (window != 15'd0);
    window_wraps_q <= (oldest > now);
  end

  // ==========================================================================
  // Lookup queue
  // ==========================================================================

  logic [LOOKUP_BITS-1:0] lookup_word;
  logic [LOOKUP_BITS-1:0] queue_head;
  logic [LOOKUP_BITS-1:0] head;
  logic                   queue_empty;
  logic                   pop;
  logic                   bypass;
  logic [7:0]             head_set;

  assign lookup_word = {lookup_source, lookup_set, lookup_tag, lookup_frame};

  // A lookup that finds the queue empty at a read slot goes straight to the
  // macros, so the read is at edge 6 when the slot allows it.
  assign pop      = table_ready & ~write_slot & (~queue_empty | lookup_valid);
  assign bypass   = queue_empty;
  assign head     = bypass ? lookup_word : queue_head;
  assign head_set = head[LOOKUP_BITS-4 -: 8];

  ddp_lookup_queue #(
    .WIDTH        (LOOKUP_BITS),
    .POINTER_BITS (2)
  ) u_queue (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .push        (lookup_valid & ~(pop & queue_empty)),
    .push_data   (lookup_word),
    .pop         (pop & ~queue_empty),
    .head_data   (queue_head),
    .empty       (queue_empty),
    .full        ()
  );

  assign lookup_credit = pop;

  // ==========================================================================
  // Read stage
  // ==========================================================================

  logic        s1_valid;
  logic [2:0]  s1_source;
  logic [7:0]  s1_set;
  logic [46:0] s1_tag;
  logic [4:0]  s1_frame;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pop;
    end
  end

  // Loaded in every read slot, so the enable comes from the slot flop and
  // not from the later pop decision.
  always_ff @(posedge clk) begin
    if (~write_slot) begin
      {s1_source, s1_set, s1_tag, s1_frame} <= head;
    end
  end

  // ==========================================================================
  // Scoreboard and sweep
  // ==========================================================================

  logic             update_valid;
  logic [7:0]       chosen;
  logic [7:0]       write_ways;
  logic [7:0]       write_set;
  logic [63:0]      write_word;
  logic [1:0][7:0]  forward_ways;
  logic [1:0]       forward_hit;
  logic [1:0]       forward_live;
  logic [1:0][14:0] forward_age;

  logic [2:0]       s2_source;
  logic [7:0]       s2_set;
  logic [46:0]      s2_tag;
  logic [4:0]       s2_frame;
  logic [15:0]      s2_stamp;

  ddp_scoreboard #(
    .ENTRIES (2)
  ) u_scoreboard (
    .clk           (clk),
    .reset         (reset),
    .shift         (table_ready & ~write_slot),
    .update_valid  (update_valid),
    .update_set    (s2_set),
    .update_ways   (chosen),
    .update_tag    (s2_tag),
    .update_stamp  (s2_stamp),
    .write_ways    (write_ways),
    .write_set     (write_set),
    .write_word    (write_word),
    .lookup_set    (s1_set),
    .lookup_tag    (s1_tag),
    .now           (now_q),
    .window        (window_q),
    .forward_ways  (forward_ways),
    .forward_hit   (forward_hit),
    .forward_live  (forward_live),
    .forward_age   (forward_age)
  );

  logic [WAYS-1:0]      entry_valid;
  logic [WAYS-1:0]      entry_live;
  logic [WAYS-1:0]      sweep_read;
  logic [WAYS-1:0]      sweep_clear;
  logic [WAYS-1:0][7:0] sweep_address;
  logic                 skip_valid;
  logic [2:0]           skip_way;

  ddp_sweep u_sweep (
    .clk          (clk),
    .reset        (reset | ~table_ready),
    .write_slot   (write_slot),
    .write_ways   (write_ways),
    .write_set    (write_set),
    .entry_valid  (entry_valid),
    .entry_live   (entry_live),
    .read_enable  (sweep_read),
    .clear_enable (sweep_clear),
    .address      (sweep_address),
    .skip_valid   (skip_valid),
    .skip_way     (skip_way)
  );

  // ==========================================================================
  // Table macros
  // ==========================================================================

  logic [WAYS-1:0]       sram_enable;
  logic [WAYS-1:0]       sram_write;
  logic [WAYS-1:0][7:0]  sram_address;
  logic [WAYS-1:0][63:0] sram_write_data;
  logic [WAYS-1:0][63:0] sram_read_data;
  logic [WAYS-1:0]       lookup_write;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      lookup_write[w]    = table_ready & write_slot & write_ways[w];
      sram_enable[w]     = 1'b0;
      sram_write[w]      = 1'b0;
      sram_address[w]    = head_set;
      sram_write_data[w] = write_word & {64{lookup_write[w]}};
      if (clearing) begin
        sram_enable[w]  = 1'b1;
        sram_write[w]   = 1'b1;
        sram_address[w] = clear_set;
      end else if (~write_slot) begin
        sram_enable[w] = pop;
      end else if (lookup_write[w]) begin
        sram_enable[w]  = 1'b1;
        sram_write[w]   = 1'b1;
        sram_address[w] = write_set;
      end else if (sweep_clear[w] | sweep_read[w]) begin
        sram_enable[w]  = 1'b1;
        sram_write[w]   = sweep_clear[w];
        sram_address[w] = sweep_address[w];
      end
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    ddp_sram_sp256x64 u_sram (
      .clk        (clk),
      .enable     (sram_enable[w]),
      .write      (sram_write[w]),
      .address    (sram_address[w]),
      .write_data (sram_write_data[w]),
      .read_data  (sram_read_data[w])
    );
  end

  // ==========================================================================
  // Compare stage, on the macro outputs
  // ==========================================================================

  logic [WAYS-1:0]       tag_equal;
  logic [WAYS-1:0]       after_oldest;
  logic [WAYS-1:0]       not_after_now;
  logic [WAYS-1:0][14:0] entry_age;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    logic [15:0] stamp;

    assign stamp            = sram_read_data[w][15:0];
    assign entry_valid[w]   = sram_read_data[w][63];
    assign tag_equal[w]     = (sram_read_data[w][62:16] == s1_tag);
    assign after_oldest[w]  = (stamp >= oldest_q);
    assign not_after_now[w] = (stamp <= now_q);
    assign entry_age[w]     = now_q[14:0] - stamp[14:0];
    assign entry_live[w]    = entry_valid[w] & window_open_q
                            & (window_wraps_q ? (after_oldest[w] | not_after_now[w])
                                              : (after_oldest[w] & not_after_now[w]));
  end

  logic [WAYS-1:0]       forward_select;
  logic [WAYS-1:0]       forward_way_hit;
  logic [WAYS-1:0]       forward_way_live;
  logic [WAYS-1:0][14:0] forward_way_age;

  // Entry 0 is the newer update, so it wins
  for (genvar w = 0; w < WAYS; w++) begin : g_forward
    assign forward_select[w]   = forward_ways[0][w] | forward_ways[1][w];
    assign forward_way_hit[w]  = forward_ways[0][w] ? forward_hit[0]  : forward_hit[1];
    assign forward_way_live[w] = forward_ways[0][w] ? forward_live[0] : forward_live[1];
    assign forward_way_age[w]  = forward_ways[0][w] ? forward_age[0]  : forward_age[1];
  end

  logic                  s2_valid;
  logic [WAYS-1:0]       s2_hit;
  logic [WAYS-1:0]       s2_live;
  logic [WAYS-1:0][14:0] s2_age;
  logic [WAYS-1:0]       s2_forward;
  logic [WAYS-1:0]       s2_forward_hit;
  logic [WAYS-1:0]       s2_forward_live;
  logic [WAYS-1:0][14:0] s2_forward_age;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_source <= s1_source;
      s2_set    <= s1_set;
      s2_tag    <= s1_tag;
      s2_frame  <= s1_frame;
      s2_stamp  <= now_q;
    end
  end

  // Loaded in every cycle to keep an enable mux off the macro outputs. Only
  // the read slot after a compare uses them, and s2_valid gates every use.
  always_ff @(posedge clk) begin
    s2_hit          <= entry_live & tag_equal;
    s2_live         <= entry_live;
    s2_age          <= entry_age;
    s2_forward      <= forward_select;
    s2_forward_hit  <= forward_way_hit;
    s2_forward_live <= forward_way_live;
    s2_forward_age  <= forward_way_age;
  end

  // ==========================================================================
  // Choice stage
  // ==========================================================================

  logic [WAYS-1:0]       view_hit;
  logic [WAYS-1:0]       view_live;
  logic [WAYS-1:0][14:0] view_age;

  // The scoreboard result was chosen per way in the compare stage, which
  // leaves a single mux here ahead of the age compares.
  for (genvar w = 0; w < WAYS; w++) begin : g_view
    assign view_hit[w]  = s2_forward[w] ? s2_forward_hit[w]  : s2_hit[w];
    assign view_live[w] = s2_forward[w] ? s2_forward_live[w] : s2_live[w];
    assign view_age[w]  = s2_forward[w] ? s2_forward_age[w]  : s2_age[w];
  end

  logic            dup;
  logic [WAYS-1:0] oldest_way;
  logic [WAYS-1:0] skip_mask;
  logic [WAYS-1:0] free_way;
  logic [WAYS-1:0] candidates;
  logic [WAYS-1:0] preferred;

  assign dup = |view_hit;

  // Ages are compared only when every way is live, and live ages are below
  // 32,768, so 15 bits are enough.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      oldest_way[w] = 1'b1;
      for (int j = 0; j < WAYS; j++) begin
        if (j != w) begin
          oldest_way[w] = oldest_way[w] & (view_age[w] >= view_age[j]);
        end
      end
    end
  end

  // A miss avoids the way that the sweep still has to visit whenever another
  // candidate exists, so that inserts cannot hold the sweep off one macro.
  // Which of several equally old entries is evicted then depends on the sweep.
  assign skip_mask  = skip_valid ? (8'd1 << skip_way) : 8'd0;
  assign free_way   = ~view_live;
  assign candidates = (|free_way) ? free_way : oldest_way;
  assign preferred  = (|(candidates & ~skip_mask)) ? (candidates & ~skip_mask) : candidates;
  assign chosen     = preferred & (~preferred + 8'd1);

  assign update_valid = s2_valid & ~dup;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      verdict_source <= s2_source;
      verdict_frame  <= s2_frame;
      verdict_dup    <= dup;
    end
  end

endmodule
