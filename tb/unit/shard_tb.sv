// ============================================================================
// shard_tb.sv  Shard pipeline against an atomic reference table
// ============================================================================

`timescale 1ns / 1ps

module shard_tb;

  localparam int WAYS    = 8;
  localparam int CREDITS = 4;

  logic        clk = 1'b0;
  logic        reset;
  logic        lookup_valid;
  logic [2:0]  lookup_source;
  logic [7:0]  lookup_set;
  logic [46:0] lookup_tag;
  logic [4:0]  lookup_frame;
  logic        lookup_credit;
  logic        verdict_valid;
  logic [2:0]  verdict_source;
  logic [4:0]  verdict_frame;
  logic        verdict_dup;
  logic [15:0] now;
  logic [14:0] window;
  logic        table_ready;

  always #0.5 clk = ~clk;

  ddp_shard dut (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .lookup_valid   (lookup_valid),
    .lookup_source  (lookup_source),
    .lookup_set     (lookup_set),
    .lookup_tag     (lookup_tag),
    .lookup_frame   (lookup_frame),
    .lookup_credit  (lookup_credit),
    .verdict_valid  (verdict_valid),
    .verdict_source (verdict_source),
    .verdict_frame  (verdict_frame),
    .verdict_dup    (verdict_dup),
    .now            (now),
    .window         (window),
    .table_ready    (table_ready)
  );

  // ==========================================================================
  // Time base
  // ==========================================================================

  // ticks never wraps, so the reference sees true ages. tick_period 0 stops
  // the time base.
  longint      ticks;
  int          tick_period;
  int          tick_count;
  longint      cycle;

  assign now = ticks[15:0];

  // Between edges, so that the time base register is not written twice
  task automatic set_time(input longint value);
    @(negedge clk);
    ticks = value;
    step();
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tick_period != 0) begin
      if (tick_count + 1 >= tick_period) begin
        tick_count <= 0;
        ticks      <= ticks + 1;
      end else begin
        tick_count <= tick_count + 1;
      end
    end
  end

  // ==========================================================================
  // Reference table
  // ==========================================================================

  logic        ref_valid [256][WAYS];
  logic [46:0] ref_tag   [256][WAYS];
  longint      ref_time  [256][WAYS];

  int          errors;
  int          lookups_checked;
  int          dups_seen;
  int          evictions;
  int          sweep_clears;
  int          test_errors;

  function automatic logic ref_live(input int set, input int way, input longint at);
    return ref_valid[set][way] && (at - ref_time[set][way] < longint'(window));
  endfunction

  task automatic ref_clear();
    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        ref_valid[s][w] = 1'b0;
      end
    end
  endtask

  // Inputs change 0.1 ns after the rising edge and are sampled at the
  // falling edge, so no simulator can order them against the registers.
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // ==========================================================================
  // Lookup driver
  // ==========================================================================

  int          credits;
  logic [4:0]  next_frame;
  logic [2:0]  issued_source [$];
  logic [4:0]  issued_frame  [$];
  longint      issued_cycle  [$];
  logic        expected_dup  [$];
  logic        check_latency;
  logic        last_dup;

  // Every monitor samples at the falling edge, half a cycle after the
  // registers have settled, so that no simulator orders it against them.
  always @(negedge clk) begin
    if (lookup_credit) begin
      credits = credits + 1;
    end
    if (!reset && lookup_valid) begin
      issued_source.push_back(lookup_source);
      issued_frame.push_back(lookup_frame);
      issued_cycle.push_back(cycle);
    end
  end

  task automatic send(input logic [7:0] set, input logic [46:0] tag);
    int waited;
    waited = 0;
    while (credits == 0 && waited < 100) begin
      step();
      waited++;
    end
    if (credits == 0) begin
      $display("shard_tb: no credit within 100 cycles");
      errors++;
      credits = CREDITS;
    end
    lookup_valid   = 1'b1;
    lookup_source  = 3'($urandom);
    lookup_set     = set;
    lookup_tag     = tag;
    lookup_frame   = next_frame;
    credits        = credits - 1;
    step();
    next_frame    = next_frame + 5'd1;
    lookup_valid  = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  // Send and return the verdict once it has come back
  task automatic lookup_and_wait(input logic [7:0] set, input logic [46:0] tag, output logic dup);
    int waited;
    send(set, tag);
    waited = 0;
    while (issued_frame.size() != 0 && waited < 100) begin
      step();
      waited++;
    end
    if (waited == 100) begin
      $display("shard_tb: no verdict within 100 cycles");
      errors++;
      issued_source.delete();
      issued_frame.delete();
      issued_cycle.delete();
      expected_dup.delete();
    end
    dup = last_dup;
  endtask

  // ==========================================================================
  // Compare stage monitor
  // ==========================================================================

  // The reference is applied when the shard chooses its way, in lookup order,
  // at the time stamp that the shard compared with. The shard's own choice of
  // way is copied after it has been checked to be a legal one, so the order
  // of equally old entries is free.
  int          set;
  int          way;
  longint      at;
  longint      worst;
  logic        hit;
  logic        free;

  always @(negedge clk) begin
    if (!reset && dut.s2_valid) begin
      set   = dut.s2_set;
      way   = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (dut.chosen[w]) begin
          way = w;
        end
      end
      at    = ticks - longint'(16'(now - dut.s2_stamp));
      hit   = 1'b0;
      free  = 1'b0;
      worst = -1;

      for (int w = 0; w < WAYS; w++) begin
        if (ref_live(set, w, at) && ref_tag[set][w] == dut.s2_tag) begin
          hit = 1'b1;
        end
        if (!ref_live(set, w, at)) begin
          free = 1'b1;
        end else if (at - ref_time[set][w] > worst) begin
          worst = at - ref_time[set][w];
        end
      end

      if (dut.dup !== hit) begin
        $display("shard_tb: set %0d tag %h dup %b expected %b at tick %0d", set, dut.s2_tag, dut.dup, hit, at);
        errors++;
      end

      if (!hit) begin
        if (free && ref_live(set, way, at)) begin
          $display("shard_tb: set %0d live way %0d replaced while a way is free", set, way);
          errors++;
        end
        if (!free && at - ref_time[set][way] != worst) begin
          $display("shard_tb: set %0d way %0d evicted, not among the oldest", set, way);
          errors++;
        end
        if (!free) begin
          evictions++;
        end
        ref_valid[set][way] = 1'b1;
        ref_tag[set][way]   = dut.s2_tag;
        ref_time[set][way]  = at;
      end

      expected_dup.push_back(hit);
    end
  end

  // ==========================================================================
  // Verdict monitor
  // ==========================================================================

  logic [2:0]  seen_source;
  logic [4:0]  seen_frame;
  longint      seen_cycle;
  logic        seen_dup;

  always @(negedge clk) begin
    if (!reset && verdict_valid) begin
      if (issued_frame.size() == 0 || expected_dup.size() == 0) begin
        $display("shard_tb: verdict without a lookup");
        errors++;
      end else begin
        seen_source = issued_source.pop_front();
        seen_frame  = issued_frame.pop_front();
        seen_cycle  = issued_cycle.pop_front();
        seen_dup    = expected_dup.pop_front();

        if (verdict_source !== seen_source || verdict_frame !== seen_frame || verdict_dup !== seen_dup) begin
          $display("shard_tb: verdict %0d/%0d dup %b, expected %0d/%0d dup %b",
                   verdict_source, verdict_frame, verdict_dup, seen_source, seen_frame, seen_dup);
          errors++;
        end
        if (check_latency && (cycle - seen_cycle < 3 || cycle - seen_cycle > 4)) begin
          $display("shard_tb: verdict %0d cycles after the lookup register", cycle - seen_cycle);
          errors++;
        end
        last_dup = verdict_dup;
        dups_seen += verdict_dup;
        lookups_checked++;
      end
    end
  end

  // ==========================================================================
  // Macro access monitor
  // ==========================================================================

  // Bound on one sweep pass at any lookup load, in cycles
  localparam longint PASS_LIMIT = 8866;

  longint pass_start;
  longint longest_pass;
  int     passes;
  int     found_cancels;
  int     found_deferred;
  int     pending_cancels;

  always @(negedge clk) begin
    if (!reset && table_ready) begin
      for (int w = 0; w < WAYS; w++) begin
        if (dut.sram_enable[w] && dut.sram_write[w] && !dut.lookup_write[w]) begin
          if (ref_live(dut.sram_address[w], w, ticks)) begin
            $display("shard_tb: sweep clears live entry set %0d way %0d", dut.sram_address[w], w);
            errors++;
          end
          sweep_clears++;
        end
        if (dut.write_slot == 1'b0 && dut.sram_write[w]) begin
          $display("shard_tb: write in a read slot, way %0d", w);
          errors++;
        end
      end
      if (dut.write_slot) begin
        for (int w = 0; w < WAYS; w++) begin
          found_cancels   += dut.u_sweep.found[w] && dut.u_sweep.cancel[w];
          found_deferred  += dut.u_sweep.found[w] && dut.write_ways[w] && !dut.u_sweep.cancel[w];
          pending_cancels += dut.u_sweep.pending[w] && dut.u_sweep.cancel[w];
        end
      end
      if (dut.u_sweep.pass_end && !dut.write_slot) begin
        if (cycle - pass_start > longest_pass) begin
          longest_pass = cycle - pass_start;
        end
        pass_start = cycle;
        passes++;
      end
    end
  end

  // ==========================================================================
  // Reset and table clear
  // ==========================================================================

  task automatic core_reset(input int cycles);
    int clear_cycles;
    reset         = 1'b1;
    lookup_valid  = 1'b0;
    repeat (cycles) step();
    reset = 1'b0;
    issued_source.delete();
    issued_frame.delete();
    issued_cycle.delete();
    expected_dup.delete();
    ref_clear();
    credits = CREDITS;
    clear_cycles = 0;
    @(negedge clk);
    while (!table_ready) begin
      if (lookup_credit || verdict_valid) begin
        $display("shard_tb: credit or verdict during the table clear");
        errors++;
      end
      clear_cycles++;
      @(negedge clk);
    end
    step();
    if (clear_cycles != 256) begin
      $display("shard_tb: table clear took %0d cycles", clear_cycles);
      errors++;
    end
    pass_start = cycle;
  endtask

  // A larger window would bring back entries that the sweep has already
  // cleared, so it is raised only across a reset.
  task automatic set_window(input logic [14:0] value);
    idle(12);
    if (value > window) begin
      core_reset(2);
    end
    window = value;
  endtask

  task automatic finish_test(input string name);
    idle(12);
    if (issued_frame.size() != 0) begin
      $display("shard_tb: %0d lookups without a verdict", issued_frame.size());
      errors++;
    end
    $display("shard_tb: %-16s %0d errors", name, errors - test_errors);
    test_errors = errors;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  logic [46:0] tag_count;

  function automatic logic [46:0] new_tag();
    tag_count = tag_count + 47'd1;
    return {tag_count[22:0], 24'h5A5A5A} ^ {$urandom, 15'd0};
  endfunction

  // A copy follows its first lookup by every spacing from 2 to 12 cycles,
  // with other lookups of the same set in between at the full rate. No gap
  // is shorter than two cycles, so every verdict must meet the latency.
  task automatic test_spacing();
    logic [46:0] first;
    logic [7:0]  set;
    int          position;
    set_window(15'd100);
    tick_period   = 7;
    check_latency = 1'b1;
    for (int spacing = 2; spacing <= 12; spacing++) begin
      for (int phase = 0; phase < 2; phase++) begin
        set   = 8'($urandom_range(0, 3));
        first = new_tag();
        idle(phase);
        send(set, first);
        position = 0;
        while (position + 4 <= spacing) begin
          idle(1);
          send(set, new_tag());
          position += 2;
        end
        idle(spacing - position - 1);
        send(set, first);
        idle(7);
      end
    end
    check_latency = 1'b0;
    finish_test("spacing");
  endtask

  // Copies around the window edge with a fast time base
  task automatic test_ageing();
    logic [46:0] tag;
    logic        dup;
    set_window(15'd3);
    tick_period = 4;
    for (int delay = 0; delay < 24; delay++) begin
      tag = new_tag();
      lookup_and_wait(8'(delay), tag, dup);
      idle(delay);
      lookup_and_wait(8'(delay), tag, dup);
    end
    finish_test("ageing");
  endtask

  // Full sets, first in one tick (all ages equal), then with ticks between
  task automatic test_eviction();
    logic [46:0] tags [12];
    logic        dup;
    set_window(15'd1000);
    for (int round = 0; round < 2; round++) begin
      tick_period = round == 0 ? 0 : 2;
      for (int i = 0; i < 12; i++) begin
        tags[i] = new_tag();
        send(8'd17 + 8'(round), tags[i]);
        idle(1);
      end
      for (int i = 0; i < 12; i++) begin
        send(8'd17 + 8'(round), tags[i]);
        idle(1);
      end
    end
    tick_period = 3;
    finish_test("eviction");
  endtask

  // Random traffic over few sets and tags, crossing the time stamp wrap
  task automatic test_random(input int count);
    logic [46:0] pool [16];
    for (int i = 0; i < 16; i++) begin
      pool[i] = new_tag();
    end
    set_window(15'd24);
    set_time(64'd65000);
    tick_period = 3;
    for (int i = 0; i < count; i++) begin

      if (i % 1000 == 999) begin
        set_window(15'($urandom_range(0, 40)));
        tick_period = $urandom_range(1, 6);
      end
      send(8'($urandom_range(0, 3)), pool[$urandom_range(0, 15)]);
      idle($urandom_range(0, 4));
    end
    finish_test("random");
  endtask

  // New tags step through every set but one at the full rate while the time
  // base ticks every cycle. Way 0 of the held-out set holds an expired entry,
  // which the sweep must clear before its age wraps at 65,536 ticks.
  task automatic test_sweep();
    logic [46:0] old_tag;
    logic        dup;
    longint      start;
    logic [7:0]  set;
    int          first_pass;
    old_tag     = new_tag();
    set_window(15'd4);
    tick_period = 1;
    lookup_and_wait(8'd200, old_tag, dup);
    start = -1;
    for (int w = 0; w < WAYS; w++) begin
      if (ref_valid[200][w] && ref_tag[200][w] == old_tag) begin
        start = ref_time[200][w];
      end
    end
    if (start < 0) begin
      $display("shard_tb: sweep test entry not stored");
      errors++;
    end
    set          = 8'd0;
    first_pass   = passes;
    while (ticks < start + 65536 + 1) begin
      send(set, new_tag());
      set = (set == 8'd199) ? 8'd201 : set + 8'd1;
      idle(1);
    end
    tick_period = 0;
    idle(8);
    if (ticks - start >= 65536 + longint'(window) - 1) begin
      $display("shard_tb: sweep test copy too late to see a wrap");
      errors++;
    end
    lookup_and_wait(8'd200, old_tag, dup);
    if (dup) begin
      $display("shard_tb: expired entry came back after its age wrapped");
      errors++;
    end
    if (sweep_clears == 0) begin
      $display("shard_tb: no sweep clear seen");
      errors++;
    end
    if (passes - first_pass < 65536 / int'(PASS_LIMIT)) begin
      $display("shard_tb: only %0d sweep passes in 65,536 cycles", passes - first_pass);
      errors++;
    end
    if (longest_pass > PASS_LIMIT) begin
      $display("shard_tb: sweep pass took %0d cycles", longest_pass);
      errors++;
    end
    tick_period = 3;
    finish_test("sweep");
  endtask

  // An expired entry in way 1 is read by the sweep while a lookup insert
  // lands in the write slot that judges the read (same entry, or another set
  // of way 1), or in the slot after it. The lookup is sent one cycle before
  // the read. While the sweep alternates between ways 0 and 1, a read of way
  // 0 is followed by the read of way 1 at its next set, which is the trigger.
  localparam int HAZARD_SAME     = 0;
  localparam int HAZARD_OTHER    = 1;
  localparam int HAZARD_PENDING  = 2;

  task automatic sweep_hazard(input int kind, input logic [7:0] set, input logic [46:0] old_tag);
    logic [46:0] new_tag_value;
    logic [7:0]  other_set;
    logic        dup;
    logic        judged;
    logic        cancelled;
    logic        deferred;
    logic        cleared;
    int          waited;

    if (!(ref_valid[set][1] && ref_tag[set][1] == old_tag)) begin
      $display("shard_tb: hazard %0d entry not in way 1 of set %0d", kind, set);
      errors++;
    end

    waited = 0;
    @(negedge clk);
    while (!(dut.write_slot && dut.u_sweep.read_enable[0] && !dut.u_sweep.done[1] && !dut.u_sweep.pending[1]
             && dut.u_sweep.pointer[1] + 8'(dut.u_sweep.inflight[1]) == set)
           && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (waited == 4000) begin
      $display("shard_tb: hazard %0d sweep never reached set %0d", kind, set);
      errors++;
    end

    new_tag_value = new_tag();
    other_set     = 8'd250 + 8'(kind);
    step();
    if (kind == HAZARD_SAME) begin
      send(set, new_tag_value);
    end else begin
      send(other_set, new_tag());
      if (kind == HAZARD_PENDING) begin
        send(set, new_tag_value);
      end
    end

    judged    = 1'b0;
    cancelled = 1'b0;
    deferred  = 1'b0;
    cleared   = 1'b0;
    repeat (10) begin
      @(negedge clk);
      if (dut.write_slot && dut.u_sweep.address[1] == set) begin
        if (dut.u_sweep.found[1]) begin
          judged   = 1'b1;
          deferred = dut.write_ways[1] && !dut.u_sweep.cancel[1];
          cancelled |= dut.u_sweep.cancel[1];
        end
        if (dut.u_sweep.pending[1] && dut.u_sweep.cancel[1]) begin
          cancelled = 1'b1;
        end
      end
      if (dut.sram_enable[1] && dut.sram_write[1] && !dut.lookup_write[1] && dut.sram_address[1] == set) begin
        cleared = 1'b1;
      end
    end
    step();

    if (!judged) begin
      $display("shard_tb: hazard %0d no expired entry judged in set %0d", kind, set);
      errors++;
    end
    if (kind == HAZARD_SAME && (!cancelled || deferred || cleared)) begin
      $display("shard_tb: insert in the judging slot, cancel %b clear %b", cancelled, cleared);
      errors++;
    end
    if (kind == HAZARD_OTHER && (!deferred || cancelled || !cleared)) begin
      $display("shard_tb: other set written in the judging slot, deferred %b clear %b", deferred, cleared);
      errors++;
    end
    if (kind == HAZARD_PENDING && (!deferred || !cancelled || cleared)) begin
      $display("shard_tb: insert while the clear is pending, cancel %b clear %b", cancelled, cleared);
      errors++;
    end

    lookup_and_wait(set, kind == HAZARD_OTHER ? old_tag : new_tag_value, dup);
    if (dup !== (kind != HAZARD_OTHER)) begin
      $display("shard_tb: hazard %0d copy dup %b", kind, dup);
      errors++;
    end
  endtask

  task automatic test_cancel();
    logic [46:0] tags [3];
    logic        dup;
    set_window(15'd20);
    tick_period = 1;
    core_reset(2);
    for (int kind = 0; kind < 3; kind++) begin
      tags[kind] = new_tag();
      send(8'd40 + 8'(20 * kind), tags[kind]);
      idle(1);
    end
    for (int kind = 0; kind < 3; kind++) begin
      sweep_hazard(kind, 8'd40 + 8'(20 * kind), tags[kind]);
    end
    tick_period = 3;
    finish_test("cancel");
  endtask

  // Reset in mid-traffic, then copies of lookups seen before it. The time
  // base restarts below the old stamps, so without the table clear the old
  // entries would be live again.
  task automatic test_reset();
    logic [46:0] tags [8];
    logic        dup;
    set_window(15'd1000);
    tick_period = 5;
    set_time(0);
    for (int i = 0; i < 8; i++) begin
      tags[i] = new_tag();
      send(8'(i), tags[i]);
      idle(1);
    end
    for (int i = 0; i < 3; i++) begin
      send(8'(i), tags[i]);
    end
    core_reset($urandom_range(1, 5));
    set_time(10);
    for (int i = 0; i < 8; i++) begin
      lookup_and_wait(8'(i), tags[i], dup);
      if (dup) begin
        $display("shard_tb: lookup before the reset still hits");
        errors++;
      end
    end
    finish_test("reset");
  endtask

  initial begin
    errors        = 0;
    test_errors   = 0;
    lookups_checked = 0;
    dups_seen     = 0;
    evictions     = 0;
    sweep_clears  = 0;
    longest_pass  = 0;
    passes        = 0;
    found_cancels   = 0;
    found_deferred  = 0;
    pending_cancels = 0;
    tag_count     = 47'd0;
    next_frame    = 5'd0;
    check_latency = 1'b0;
    last_dup      = 1'b0;
    cycle         = 0;
    ticks         = 0;
    tick_count    = 0;
    tick_period   = 3;
    window        = 15'd100;
    lookup_valid  = 1'b0;
    lookup_source = 3'd0;
    lookup_set    = 8'd0;
    lookup_tag    = 47'd0;
    lookup_frame  = 5'd0;
    reset         = 1'b1;

    if ($test$plusargs("no_skip")) begin
      force dut.skip_valid = 1'b0;
    end

    core_reset(4);
    test_spacing();
    test_ageing();
    test_eviction();
    test_random(6000);
    test_reset();
    test_cancel();
    test_sweep();

    $display("shard_tb: %0d lookups, %0d duplicates, %0d evictions, %0d sweep clears",
             lookups_checked, dups_seen, evictions, sweep_clears);
    $display("shard_tb: sweep cancels %0d in the judging slot, %0d while pending, %0d clears deferred",
             found_cancels, pending_cancels, found_deferred);
    $display("FIGURE sweep_pass_cycles %0d", longest_pass);
    if (errors == 0) begin
      $display("shard_tb: PASS");
    end else begin
      $display("shard_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
