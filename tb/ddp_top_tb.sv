// ============================================================================
// ddp_top_tb.sv  Self-checking testbench of the deduplication block
// ============================================================================

module ddp_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ddp_pkg::*;
  import ddp_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          PORTS      = NUM_SLICES;
  localparam logic [5:0]  RING_ID    = 6'h2A;
  localparam int          SPINE_UNIT = 8;
  localparam real         RING_HALF  = 5.0;
  localparam real         RING_PHASE = 3.37;

  // Slice registers
  localparam int REG_WINDOW     = 'h00;
  localparam int REG_STATUS     = 'h01;
  localparam int REG_RX_FRAMES  = 'h02;
  localparam int REG_DUP_FRAMES = 'h03;
  localparam int REG_BAD_FRAMES = 'h04;
  localparam int REG_SLICE_LEN  = 'h08;
  localparam int REG_MASK       = 'h10;

  // Spine registers
  localparam int REG_TICK_DIV   = 'h00;
  localparam int REG_TIME_NOW   = 'h01;

  // Flit types and response status
  localparam logic [1:0] FLIT_READ     = 2'd0;
  localparam logic [1:0] FLIT_WRITE    = 2'd1;
  localparam logic [1:0] FLIT_RESPONSE = 2'd2;
  localparam logic [1:0] STATUS_OK     = 2'd0;
  localparam logic [1:0] STATUS_RESET  = 2'd1;
  localparam logic [1:0] STATUS_NONE   = 2'd2;

  // Reset timing seen from the pins
  localparam int  RESET_REACH  = 10;
  localparam int  READY_EDGE   = 7;
  localparam int  TABLE_CLEAR  = 256;
  localparam int  RING_REACH   = 3;
  localparam int  RING_EDGE    = 3;

  // Edges are counted exactly only from a pin change at least this fraction
  // of a period before the next edge; a change on the edge races the bench.
  localparam real EXACT_LEAD   = 0.2;

  // Liveness classes of a table entry
  localparam int LIVE   = 0;
  localparam int DEAD   = 1;
  localparam int UNSURE = 2;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  real period_ns = 1.0;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ring clock runs at 10 ns with an offset that no multiple of the core period hits
  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  logic [PORTS-1:0] rx_valid;
  logic [PORTS-1:0] rx_ready;
  logic [255:0]     rx_data  [PORTS];
  logic [5:0]       rx_bytes [PORTS];
  logic [PORTS-1:0] rx_sop;
  logic [PORTS-1:0] rx_eop;
  logic [PORTS-1:0] rx_err;
  logic [2:0]       rx_prof  [PORTS];

  logic [PORTS-1:0] tx_valid;
  logic [PORTS-1:0] tx_ready;
  logic [255:0]     tx_data  [PORTS];
  logic [5:0]       tx_bytes [PORTS];
  logic [PORTS-1:0] tx_sop;
  logic [PORTS-1:0] tx_eop;
  logic [PORTS-1:0] tx_err;

  logic [PORTS-1:0] st_valid;
  logic [PORTS-1:0] st_dup;

  logic [551:0]     rep_in;
  logic [551:0]     rep_out;

  logic             ring_in_valid;
  logic             ring_in_ready;
  logic [63:0]      ring_in_data;
  logic             ring_out_valid;
  logic             ring_out_ready;
  logic [63:0]      ring_out_data;

  logic [135:0]     scan_out;

  `define DDP_TB_PORT(k) \
    .rx``k``_valid (rx_valid[k]), \
    .rx``k``_ready (rx_ready[k]), \
    .rx``k``_data  (rx_data[k]), \
    .rx``k``_bytes (rx_bytes[k]), \
    .rx``k``_sop   (rx_sop[k]), \
    .rx``k``_eop   (rx_eop[k]), \
    .rx``k``_err   (rx_err[k]), \
    .rx``k``_prof  (rx_prof[k]), \
    .tx``k``_valid (tx_valid[k]), \
    .tx``k``_ready (tx_ready[k]), \
    .tx``k``_data  (tx_data[k]), \
    .tx``k``_bytes (tx_bytes[k]), \
    .tx``k``_sop   (tx_sop[k]), \
    .tx``k``_eop   (tx_eop[k]), \
    .tx``k``_err   (tx_err[k]), \
    .st``k``_valid (st_valid[k]), \
    .st``k``_dup   (st_dup[k]),

  ddp_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    `DDP_TB_PORT(0)
    `DDP_TB_PORT(1)
    `DDP_TB_PORT(2)
    `DDP_TB_PORT(3)
    `DDP_TB_PORT(4)
    `DDP_TB_PORT(5)
    `DDP_TB_PORT(6)
    `DDP_TB_PORT(7)
    .rep_in         (rep_in),
    .rep_out        (rep_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .ring_id        (RING_ID),
    .scan_en        (1'b0),
    .scan_in        (136'd0),
    .scan_out       (scan_out)
  );

  `undef DDP_TB_PORT

  // ==========================================================================
  // Bench state
  // ==========================================================================

  longint cycle      = 0;
  longint ring_cycle = 0;
  int     error_count = 0;
  bit     stop_now    = 1'b0;
  int     seed        = 1;
  string  test_name   = "workload";
  longint watchdog_cycles = 200000;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d (%0t ps) %s: %s", cycle, $time, test_name, message);
    if (error_count >= 25) begin
      stop_now = 1'b1;
    end
  endfunction

  // Test knobs
  bit               tx_ready_random   = 1'b0;
  int               tx_ready_percent  = 60;
  bit               rx_gaps           = 1'b0;
  int               tx_stall_chance   = 0;
  int               tx_stall_min      = 1;
  int               tx_stall_max      = 6;
  bit               tx_drop_at_eop    = 1'b0;
  bit               ring_out_random   = 1'b0;
  int               ring_pass_percent = 0;
  int               skew_cycles       = 200;
  int               jitter_cycles     = 40;
  bit               measure_latency   = 1'b0;
  int               latency_max       = -1;
  logic [PORTS-1:0] ready_watch       = '0;

  // Stream state
  Frame   send_q        [PORTS][$];
  Frame   rx_frame      [PORTS];
  int     rx_next       [PORTS];
  int     rx_shown      [PORTS];
  int     rx_wait       [PORTS];
  int     rx_pause      [PORTS];
  int     rx_eop_wait   [PORTS];
  longint rx_beats      [PORTS];
  Frame   wait_report   [PORTS][$];
  Frame   wait_tx       [PORTS][$];
  Frame   tx_done       [PORTS][$];
  Frame   tx_partial    [PORTS];
  longint tx_stall_from [PORTS];
  longint tx_stall_end  [PORTS];
  longint tx_ready_seen [PORTS];
  int     frames_kept   [PORTS];
  int     frames_dup    [PORTS];

  // Reset state seen by the bench
  int     reset_epoch        = 0;
  bit     core_reset_active  = 1'b1;
  bit     core_rise_pending  = 1'b0;
  longint core_fall_cycle    = 1;
  longint core_rise_cycle    = -100000;
  bit     ring_reset_active  = 1'b1;
  longint ring_fall_cycle    = 1;

  // Pin falls and whether edges can be counted exactly from them
  realtime          core_fall_time     = 0.0;
  realtime          ring_fall_time     = 0.0;
  bit               core_fall_exact    = 1'b0;
  bit               ring_fall_exact    = 1'b0;
  logic [PORTS-1:0] taken_before_reset = '0;
  bit               ring_taken_before  = 1'b0;

  always @(negedge rst_n) core_fall_time = $realtime;
  always @(negedge ring_rst_n) ring_fall_time = $realtime;

  // ==========================================================================
  // Specification model
  // ==========================================================================

  logic [14:0] model_window     [PORTS];
  logic [13:0] model_slice_len  [PORTS][8];
  logic [31:0] model_mask       [PORTS][8][HDR_BEATS];
  logic [15:0] model_tick_div;
  logic [31:0] model_rx_frames  [PORTS];
  logic [31:0] model_dup_frames [PORTS];
  logic [31:0] model_bad_frames [PORTS];
  longint      model_now;
  int          tick_phase;

  typedef struct {
    bit          valid;
    logic [46:0] tag;
    longint      stamp;
    int          group;
  } entry_t;

  entry_t table_model [PORTS][256][WAYS];

  // Copies whose lookups may reach a shard in either order form a group, of
  // which exactly one frame must be kept.
  longint     group_first    [$];
  logic [7:0] group_ports    [$];
  int         group_members  [$];
  int         group_reported [$];
  int         group_keeps    [$];
  bit         group_lost     [$];
  int         open_groups    [$];

  function automatic void model_reset();
    for (int k = 0; k < PORTS; k++) begin
      model_window[k]     = 15'h7FFF;
      model_rx_frames[k]  = 0;
      model_dup_frames[k] = 0;
      model_bad_frames[k] = 0;
      for (int p = 0; p < 8; p++) begin
        model_slice_len[k][p] = 0;
        for (int w = 0; w < HDR_BEATS; w++) begin
          model_mask[k][p][w] = 0;
        end
      end
      for (int set = 0; set < 256; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          table_model[k][set][way].valid = 1'b0;
        end
      end
    end
    model_tick_div = 16'd999;
    model_now      = 0;
    tick_phase     = 0;
  endfunction

  function automatic logic [31:0] mask_bits(int word);
    logic [31:0] bits;
    for (int i = 0; i < 32; i++) begin
      bits[i] = (32 * word + i) < HDR_BYTES;
    end
    return bits;
  endfunction

  function automatic bit mask_hides(int slice, int prof, int position);
    return model_mask[slice][prof][position / 32][position % 32];
  endfunction

  function automatic logic [57:0] frame_digest(Frame frame, int slice);
    logic [63:0] sum;
    int          limit;
    sum   = 64'd0;
    limit = frame.length() - 4;
    for (int i = 0; i < HDR_BYTES && i < limit; i++) begin
      if (!mask_hides(slice, frame.prof, i)) begin
        sum = sum ^ digest_table[i][frame.bytes[i]];
      end
    end
    return sum[57:0];
  endfunction

  function automatic int live_state(int shard, longint stamp);
    longint age;
    int     period;
    int     margin;
    if (model_window[shard] == 0) begin
      return DEAD;
    end
    age    = model_now - stamp;
    period = int'(model_tick_div) + 1;
    margin = 1 + (jitter_cycles + period - 1) / period;
    if (age + margin < longint'(model_window[shard])) begin
      return LIVE;
    end
    if (age >= longint'(model_window[shard]) + margin) begin
      return DEAD;
    end
    return UNSURE;
  endfunction

  function automatic int group_new(int port);
    group_first.push_back(cycle);
    group_ports.push_back(8'(1 << port));
    group_members.push_back(1);
    group_reported.push_back(0);
    group_keeps.push_back(0);
    group_lost.push_back(1'b0);
    open_groups.push_back(group_first.size() - 1);
    return group_first.size() - 1;
  endfunction

  function automatic byte_queue_t survivor_bytes(Frame frame, int limit);
    byte_queue_t bytes;
    int          out_length;
    logic [31:0] fcs;
    out_length = frame.length() - 4;
    if (limit != 0 && limit < out_length) begin
      out_length = limit;
    end
    for (int i = 0; i < out_length; i++) begin
      bytes.push_back(frame.bytes[i]);
    end
    fcs = ~crc32_register(bytes, out_length);
    if (frame.bad) begin
      fcs = ~fcs;
    end
    for (int i = 0; i < 4; i++) begin
      bytes.push_back(fcs[8*i +: 8]);
    end
    return bytes;
  endfunction

  function automatic void expected_output(Frame frame, int slice);
    frame.bad      = (crc32_register(frame.bytes, frame.length()) != CRC32_RESIDUE) || frame.rx_err;
    frame.tx_bytes = survivor_bytes(frame, int'(model_slice_len[slice][frame.prof]));
    frame.tx_err   = frame.bad;
  endfunction

  // Lookup at the edge that accepts the last hashed beat
  function automatic void model_lookup(Frame frame, int port);
    int          shard;
    int          set;
    logic [46:0] tag;
    int          hit;
    int          way;
    int          unsure_count;
    int          state;
    longint      oldest;

    frame.looked_up    = 1'b1;
    frame.hashed_cycle = cycle;
    frame.digest       = frame_digest(frame, port);
    expected_output(frame, port);

    shard = int'(frame.digest[57:55]);
    set   = int'(frame.digest[54:47]);
    tag   = frame.digest[46:0];

    // Hit
    hit = -1;
    for (int w = 0; w < WAYS; w++) begin
      if (table_model[shard][set][w].valid && table_model[shard][set][w].tag == tag) begin
        state = live_state(shard, table_model[shard][set][w].stamp);
        if (state == UNSURE) begin
          fail($sformatf("bench: port %0d frame at cycle %0d meets an entry at the window edge (shard %0d set %0d)",
                         port, frame.sop_cycle, shard, set));
        end
        if (state == LIVE) begin
          hit = w;
        end
      end
    end

    if (hit >= 0) begin
      int group;
      group = table_model[shard][set][hit].group;
      if (group >= 0 && !group_lost[group] && !group_ports[group][port] &&
          cycle - group_first[group] < skew_cycles) begin
        frame.expect_verdict = EXPECT_GROUP;
        frame.group          = group;
        group_ports[group][port] = 1'b1;
        group_members[group]++;
      end else begin
        frame.expect_verdict = EXPECT_DUP;
      end
      return;
    end

    // Miss: insert into a free way, else evict the largest age
    frame.expect_verdict = EXPECT_GROUP;
    frame.group          = group_new(port);
    way          = -1;
    unsure_count = 0;
    for (int w = 0; w < WAYS; w++) begin
      state = table_model[shard][set][w].valid ? live_state(shard, table_model[shard][set][w].stamp) : DEAD;
      if (state == DEAD && way < 0) begin
        way = w;
      end
      if (state == UNSURE) begin
        unsure_count++;
      end
    end
    if (way < 0) begin
      int candidates;
      int period;
      int margin;
      period = int'(model_tick_div) + 1;
      margin = 1 + (jitter_cycles + period - 1) / period;
      oldest = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (model_now - table_model[shard][set][w].stamp > oldest) begin
          oldest = model_now - table_model[shard][set][w].stamp;
          way    = w;
        end
      end
      candidates = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (model_now - table_model[shard][set][w].stamp + 2 * margin > oldest) begin
          candidates++;
        end
      end
      if (candidates > 1 || unsure_count > 1) begin
        fail($sformatf("bench: eviction in shard %0d set %0d has no single oldest way", shard, set));
      end
    end
    table_model[shard][set][way].valid = 1'b1;
    table_model[shard][set][way].tag   = tag;
    table_model[shard][set][way].stamp = model_now;
    table_model[shard][set][way].group = frame.group;
  endfunction

  // ==========================================================================
  // Frame construction
  // ==========================================================================

  int distinct_count = 0;

  function automatic void steer(Frame frame, int slice, int shard, int set);
    logic [57:0]           digest;
    logic [10:0]           target;
    logic [STEER_BITS-1:0] flips;
    target = {3'(shard), 8'(set)};
    digest = frame_digest(frame, slice);
    flips  = steer_solve(digest[57:47] ^ target);
    for (int j = 0; j < STEER_BITS; j++) begin
      if (flips[j]) begin
        frame.bytes[j / 8] = frame.bytes[j / 8] ^ byte_t'(1 << (j % 8));
      end
    end
    digest = frame_digest(frame, slice);
    if (digest[57:47] != target) begin
      fail("bench: digest steering missed its target");
    end
  endfunction

  // A negative shard or set picks the next bucket in turn
  function automatic Frame new_frame(int length, int prof, int slice, int shard = -1, int set = -1);
    Frame frame;
    frame      = new();
    frame.prof = prof;
    if (shard < 0) begin
      shard = distinct_count % PORTS;
    end
    if (set < 0) begin
      set = (distinct_count / PORTS) % 256;
    end
    distinct_count++;
    repeat (length) frame.bytes.push_back(byte_t'($urandom));
    if (length - 4 >= STEER_BYTES) begin
      steer(frame, slice, shard, set);
    end
    refresh_fcs(frame);
    return frame;
  endfunction

  // Copy whose masked window bytes are redrawn, with its own FCS
  function automatic Frame masked_copy(Frame base, int slice);
    Frame frame;
    frame = base.copy();
    for (int i = 0; i < HDR_BYTES && i < frame.length() - 4; i++) begin
      if (mask_hides(slice, frame.prof, i)) begin
        frame.bytes[i] = byte_t'($urandom);
      end
    end
    refresh_fcs(frame);
    return frame;
  endfunction

  function automatic void flip_bit(Frame frame);
    int position;
    position = $urandom_range(0, frame.length() - 1);
    frame.bytes[position] = frame.bytes[position] ^ byte_t'(1 << $urandom_range(0, 7));
  endfunction

  function automatic int hashed_beat(Frame frame);
    if (frame.length() < HDR_BYTES + 4) begin
      return frame.beats() - 1;
    end
    return (HDR_BYTES + 3) / 32;
  endfunction

  // ==========================================================================
  // Ingress
  // ==========================================================================

  // Idle fields come from a generator of their own, so that the runs keep
  // their $urandom sequence and the workload figures stay comparable.
  logic [63:0] idle_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] idle_noise();
    idle_state = idle_state ^ (idle_state << 13);
    idle_state = idle_state ^ (idle_state >> 7);
    idle_state = idle_state ^ (idle_state << 17);
    return idle_state;
  endfunction

  // Every field but rx_valid is noise while no beat is offered
  function automatic void rx_idle(int k);
    logic [255:0] data;
    logic [63:0]  noise;
    for (int i = 0; i < 4; i++) begin
      data[64*i +: 64] = idle_noise();
    end
    noise = idle_noise();
    rx_valid[k] <= 1'b0;
    rx_data[k]  <= data;
    rx_bytes[k] <= noise[5:0];
    rx_err[k]   <= noise[6];
    rx_prof[k]  <= noise[9:7];
    rx_sop[k]   <= 1'($urandom);
    rx_eop[k]   <= 1'($urandom);
  endfunction

  // Bytes past the frame, rx_err before eop and rx_prof after sop are don't-care
  function automatic void rx_present(int k, Frame frame, int beat);
    logic [255:0] data;
    int           count;
    bit           last;
    count = frame.length() - 32 * beat;
    if (count > 32) begin
      count = 32;
    end
    last = (beat == frame.beats() - 1);
    for (int i = 0; i < 32; i++) begin
      data[8*i +: 8] = (i < count) ? frame.bytes[32 * beat + i] : 8'($urandom);
    end
    rx_valid[k] <= 1'b1;
    rx_data[k]  <= data;
    rx_bytes[k] <= 6'(count);
    rx_sop[k]   <= (beat == 0);
    rx_eop[k]   <= last;
    rx_err[k]   <= last ? frame.rx_err : 1'($urandom);
    rx_prof[k]  <= (beat == 0) ? 3'(frame.prof) : 3'($urandom);
    rx_shown[k] = beat;
  endfunction

  function automatic void rx_accept(int k);
    Frame frame;
    int   beat;
    frame = rx_frame[k];
    beat  = rx_shown[k];
    rx_beats[k]++;
    if (beat == 0) begin
      frame.port      = k;
      frame.epoch     = reset_epoch;
      frame.sop_cycle = cycle;
      wait_report[k].push_back(frame);
      model_rx_frames[k]++;
    end
    if (beat == frame.beats() - 1) begin
      frame.eop_cycle = cycle;
    end
    if (frame.epoch == reset_epoch && beat == hashed_beat(frame)) begin
      model_lookup(frame, k);
    end
  endfunction

  function automatic void rx_step(int k);
    bit accepted;
    accepted = rx_valid[k] && rx_ready[k];
    if (accepted) begin
      rx_accept(k);
    end
    if (rx_valid[k] && !accepted) begin
      return;
    end
    if (rx_frame[k] == null || rx_next[k] >= rx_frame[k].beats()) begin
      rx_frame[k] = null;
      if (send_q[k].size() > 0 && cycle >= send_q[k][0].send_at) begin
        rx_frame[k] = send_q[k].pop_front();
        rx_next[k]  = 0;
        rx_wait[k]     = rx_frame[k].gap;
        rx_pause[k]    = rx_frame[k].pause;
        rx_eop_wait[k] = rx_frame[k].eop_gap;
      end
    end
    if (rx_frame[k] == null) begin
      rx_idle(k);
    end else if (rx_wait[k] > 0) begin
      rx_wait[k]--;
      rx_idle(k);
    end else if (rx_next[k] > 0 && rx_next[k] == rx_frame[k].pause_beat && rx_pause[k] > 0) begin
      rx_pause[k]--;
      rx_idle(k);
    end else if (rx_next[k] > 0 && rx_next[k] == rx_frame[k].beats() - 1 && rx_eop_wait[k] > 0) begin
      rx_eop_wait[k]--;
      rx_idle(k);
    end else if (rx_next[k] > 0 && rx_gaps && $urandom_range(0, 9) == 0) begin
      rx_idle(k);
    end else begin
      if (tx_drop_at_eop && rx_next[k] == rx_frame[k].beats() - 1) begin
        tx_stall_from[k] = cycle + $urandom_range(0, 3);
        tx_stall_end[k]  = tx_stall_from[k] + $urandom_range(2, 4);
      end
      rx_present(k, rx_frame[k], rx_next[k]);
      rx_next[k]++;
    end
  endfunction

  // ==========================================================================
  // Verdict reports
  // ==========================================================================

  function automatic void st_step(int k);
    Frame frame;
    int   latency;
    int   group;
    if (!st_valid[k]) begin
      return;
    end
    if (wait_report[k].size() == 0) begin
      fail($sformatf("port %0d: st_valid with no frame waiting for a verdict", k));
      return;
    end
    frame = wait_report[k].pop_front();
    if (!frame.looked_up) begin
      fail($sformatf("port %0d: verdict for the frame accepted at cycle %0d before its last hashed beat",
                     k, frame.sop_cycle));
      return;
    end
    frame.reported     = 1'b1;
    frame.report_cycle = cycle;
    frame.dup          = st_dup[k];

    // st_valid is loaded at the edge before the one at which the bench samples it
    latency = int'(cycle - 1 - frame.hashed_cycle);
    if (measure_latency && latency > latency_max) begin
      latency_max = latency;
    end

    if (frame.expect_verdict == EXPECT_DUP && !frame.dup) begin
      fail($sformatf("port %0d: frame accepted at cycle %0d (digest %h) kept, expected duplicate",
                     k, frame.sop_cycle, frame.digest));
    end
    if (frame.expect_verdict == EXPECT_GROUP) begin
      group = frame.group;
      group_reported[group]++;
      if (!frame.dup) begin
        group_keeps[group]++;
      end
      if (group_keeps[group] > 1) begin
        fail($sformatf("port %0d: frame accepted at cycle %0d (digest %h) is a second kept copy",
                       k, frame.sop_cycle, frame.digest));
      end
    end

    if (frame.dup) begin
      model_dup_frames[k]++;
      frames_dup[k]++;
    end else begin
      if (frame.bad) begin
        model_bad_frames[k]++;
      end
      frames_kept[k]++;
      wait_tx[k].push_back(frame);
    end
  endfunction

  function automatic void group_check(int group);
    if (group_lost[group]) begin
      return;
    end
    if (group_reported[group] != group_members[group]) begin
      fail($sformatf("copies of digest group %0d from cycle %0d: %0d of %0d reported",
                     group, group_first[group], group_reported[group], group_members[group]));
    end else if (group_keeps[group] != 1) begin
      fail($sformatf("copies of digest group %0d from cycle %0d on ports %b: %0d kept, expected exactly one",
                     group, group_first[group], group_ports[group], group_keeps[group]));
    end
  endfunction

  function automatic void groups_close(bit all);
    while (open_groups.size() > 0) begin
      int group;
      group = open_groups[0];
      if (!all && (cycle <= group_first[group] + skew_cycles ||
                   group_reported[group] != group_members[group])) begin
        break;
      end
      void'(open_groups.pop_front());
      group_check(group);
    end
  endfunction

  // ==========================================================================
  // Egress
  // ==========================================================================

  function automatic void tx_step(int k);
    int count;
    if (!(tx_valid[k] && tx_ready[k])) begin
      return;
    end
    if (tx_sop[k]) begin
      if (tx_partial[k] != null) begin
        fail($sformatf("port %0d: tx sop inside a frame, after %0d of its bytes", k, tx_partial[k].bytes.size()));
      end
      tx_partial[k] = new();
    end else if (tx_partial[k] == null) begin
      fail($sformatf("port %0d: tx beat outside a frame", k));
      return;
    end
    count = int'(tx_bytes[k]);
    if (count < 1 || count > 32) begin
      fail($sformatf("port %0d: tx_bytes %0d", k, count));
      count = 32;
    end
    if (!tx_eop[k] && count != 32) begin
      fail($sformatf("port %0d: tx beat of %0d bytes before eop", k, count));
    end
    for (int i = 0; i < 32; i++) begin
      if (i < count) begin
        tx_partial[k].bytes.push_back(tx_data[k][8*i +: 8]);
      end else if (tx_data[k][8*i +: 8] != 8'd0) begin
        fail($sformatf("port %0d: tx byte %0d beyond tx_bytes is not zero", k, i));
        break;
      end
    end
    if (tx_eop[k]) begin
      if (wait_tx[k].size() > 0 && (wait_tx[k][0].eop_cycle < 0 || wait_tx[k][0].eop_cycle >= cycle)) begin
        fail($sformatf("port %0d: tx eop beat of the frame accepted at cycle %0d left before its rx eop beat",
                       k, wait_tx[k][0].sop_cycle));
      end
      tx_partial[k].tx_err = tx_err[k];
      tx_done[k].push_back(tx_partial[k]);
      tx_partial[k] = null;
    end
  endfunction

  function automatic void tx_match(int k);
    Frame expected;
    Frame seen;
    while (wait_tx[k].size() > 0 && tx_done[k].size() > 0) begin
      expected = wait_tx[k].pop_front();
      seen     = tx_done[k].pop_front();
      if (expected.other_valid && same_bytes(seen.bytes, expected.other_tx_bytes)) begin
        expected.tx_bytes = expected.other_tx_bytes;
      end
      if (expected.other_valid && !same_bytes(seen.bytes, expected.tx_bytes)) begin
        fail($sformatf("port %0d: frame accepted at cycle %0d left with %0d bytes, matching neither SLICE_LEN value (%0d or %0d bytes)",
                       k, expected.sop_cycle, seen.bytes.size(), expected.tx_bytes.size(), expected.other_tx_bytes.size()));
      end else if (seen.bytes.size() != expected.tx_bytes.size()) begin
        fail($sformatf("port %0d: frame accepted at cycle %0d left with %0d bytes, expected %0d",
                       k, expected.sop_cycle, seen.bytes.size(), expected.tx_bytes.size()));
      end else begin
        for (int i = 0; i < seen.bytes.size(); i++) begin
          if (seen.bytes[i] != expected.tx_bytes[i]) begin
            fail($sformatf("port %0d: frame accepted at cycle %0d, tx byte %0d is %h, expected %h",
                           k, expected.sop_cycle, i, seen.bytes[i], expected.tx_bytes[i]));
            break;
          end
        end
      end
      if (seen.tx_err != expected.tx_err) begin
        fail($sformatf("port %0d: frame accepted at cycle %0d left with tx_err %0d, expected %0d",
                       k, expected.sop_cycle, seen.tx_err, expected.tx_err));
      end
      if (expected.literal) begin
        literal_check(seen);
      end
    end
    if (tx_done[k].size() > 0 && wait_report[k].size() == 0) begin
      fail($sformatf("port %0d: tx frame of %0d bytes with no kept frame to match", k, tx_done[k][0].bytes.size()));
      void'(tx_done[k].pop_front());
    end
  endfunction

  // A source raises valid without waiting for ready, so a kept frame that
  // has been reported and fully received must be offered while tx_ready is low.
  localparam int TX_OFFER = 100;

  function automatic void tx_offer_check(int k);
    Frame frame;
    if (tx_ready[k]) begin
      tx_ready_seen[k] = cycle;
      return;
    end
    if (tx_valid[k] || wait_tx[k].size() == 0 || core_reset_active || !rst_n ||
        cycle - tx_ready_seen[k] <= TX_OFFER) begin
      return;
    end
    frame = wait_tx[k][0];
    if (frame.eop_cycle >= 0 && cycle - frame.eop_cycle > TX_OFFER && cycle - frame.report_cycle > TX_OFFER) begin
      fail($sformatf("port %0d: frame accepted at cycle %0d not offered on tx after %0d cycles of tx_ready low",
                     k, frame.sop_cycle, cycle - tx_ready_seen[k]));
      tx_ready_seen[k] = cycle;
    end
  endfunction

  // "123456789" with its 802.3 FCS typed in from the published CRC-32 check value 0xCBF43926
  byte_t literal_frame [13] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39,
                                8'h26, 8'h39, 8'hF4, 8'hCB};
  bit    literal_seen = 1'b0;

  function automatic void literal_check(Frame seen);
    literal_seen = 1'b1;
    if (seen.bytes.size() != 13 || seen.tx_err) begin
      fail("known-good frame left with a wrong length or tx_err");
      return;
    end
    for (int i = 0; i < 13; i++) begin
      if (seen.bytes[i] != literal_frame[i]) begin
        fail($sformatf("known-good frame: tx byte %0d is %h, expected %h", i, seen.bytes[i], literal_frame[i]));
      end
    end
  endfunction

  // ==========================================================================
  // Resets seen from the pins
  // ==========================================================================

  function automatic void core_release();
    reset_epoch++;
    core_reset_active = 1'b0;
    for (int k = 0; k < PORTS; k++) begin
      foreach (wait_report[k][i]) begin
        if (wait_report[k][i].group >= 0) begin
          group_lost[wait_report[k][i].group] = 1'b1;
        end
      end
      wait_report[k] = {};
      wait_tx[k]     = {};
      tx_done[k]     = {};
      tx_partial[k]  = null;
    end
    groups_close(1'b1);
    model_reset();
  endfunction

  function automatic void reset_output_check();
    bit     in_reset;
    bit     in_clear;
    longint edge_index;
    in_reset   = core_reset_active || rst_n == 1'b0;
    in_clear   = cycle - core_rise_cycle <= TABLE_CLEAR;
    edge_index = cycle - core_fall_cycle + 1;

    // A beat taken at edge 7, where the slice logic takes its reset, is lost
    if (core_reset_active && edge_index == READY_EDGE - 1) begin
      taken_before_reset = rx_valid & rx_ready;
    end
    if (core_reset_active && core_fall_exact && edge_index >= READY_EDGE && edge_index <= RESET_REACH &&
        rx_ready != 0) begin
      fail($sformatf("core reset: rx_ready %b at clk edge %0d after rst_n fell, expected 0 from edge %0d",
                     rx_ready, edge_index, READY_EDGE));
    end

    if (cycle - core_fall_cycle < RESET_REACH || !(in_reset || in_clear)) begin
      return;
    end
    if (rx_ready != 0 || tx_valid != 0 || st_valid != 0) begin
      fail($sformatf("core reset or table clear: rx_ready %b tx_valid %b st_valid %b", rx_ready, tx_valid, st_valid));
    end
  endfunction

  // ==========================================================================
  // Replication bus
  // ==========================================================================

  logic [551:0] rep_history [4];

  function automatic void rep_step();
    logic [575:0] value;
    rep_history[cycle % 4] = rep_in;
    if (cycle >= 5 && rep_out != rep_history[(cycle - 2) % 4]) begin
      fail("rep_out is not rep_in of two cycles before");
    end
    for (int i = 0; i < 18; i++) begin
      value[32*i +: 32] = $urandom;
    end
    rep_in <= value[551:0];
  endfunction

  // ==========================================================================
  // Core clock process
  // ==========================================================================

  bit rst_seen = 1'b0;

  initial begin
    rx_valid = '0;
    rx_sop   = '0;
    rx_eop   = '0;
    rx_err   = '0;
    tx_ready = '1;
    rep_in   = '0;
    for (int k = 0; k < PORTS; k++) begin
      rx_data[k]  = '0;
      rx_bytes[k] = 6'd32;
      rx_prof[k]  = '0;
    end
  end

  always @(posedge clk) begin
    cycle++;

    // Old frames may still leave until the reset reaches the outputs, so the
    // model restarts once the pin is high and that time has passed.
    if (!rst_n && rst_seen) begin
      core_fall_cycle   = cycle;
      core_fall_exact   = $realtime - core_fall_time >= EXACT_LEAD * period_ns;
      core_reset_active = 1'b1;
      core_rise_pending = 1'b0;
    end
    if (rst_n && !rst_seen) begin
      core_rise_cycle   = cycle;
      core_rise_pending = 1'b1;
    end
    rst_seen = rst_n;
    if (core_rise_pending && cycle - core_fall_cycle >= RESET_REACH) begin
      core_rise_pending = 1'b0;
      core_release();
    end

    reset_output_check();
    for (int k = 0; k < PORTS; k++) begin
      if (ready_watch[k] && !rx_ready[k]) begin
        fail($sformatf("port %0d: rx_ready dropped at full frame rate", k));
        ready_watch[k] = 1'b0;
      end
      if (cycle > RESET_REACH) begin
        st_step(k);
        tx_step(k);
        tx_match(k);
        tx_offer_check(k);
      end
      rx_step(k);
      if (tx_stall_chance > 0 && cycle >= tx_stall_end[k] && $urandom_range(0, 999) < tx_stall_chance) begin
        tx_stall_from[k] = cycle;
        tx_stall_end[k]  = cycle + $urandom_range(tx_stall_min, tx_stall_max);
      end
      if (cycle >= tx_stall_from[k] && cycle < tx_stall_end[k]) begin
        tx_ready[k] <= 1'b0;
      end else begin
        tx_ready[k] <= tx_ready_random ? ($urandom_range(0, 99) < tx_ready_percent) : 1'b1;
      end
    end
    groups_close(1'b0);
    rep_step();
    ring_stall_check();

    tick_phase++;
    if (tick_phase > int'(model_tick_div)) begin
      tick_phase = 0;
      model_now++;
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog at %0d cycles", watchdog_cycles));
      stop_now = 1'b1;
    end
    if (stop_now) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  end

  // ==========================================================================
  // Ring
  // ==========================================================================

  typedef struct {
    logic [63:0] flit;
    int          token;
  } ring_send_t;

  typedef struct {
    logic [63:0] flit;
    int          token;
    longint      arrival;
    longint      accept_cycle;
  } ring_flight_t;

  ring_send_t   ring_send_q      [$];
  ring_flight_t ring_outstanding [$];
  ring_flight_t ring_passing     [$];
  ring_send_t   ring_shown;
  bit           ring_shown_valid = 1'b0;
  longint       ring_arrival    = 0;
  int           ring_token_next  = 1;
  int           ring_timeout     = 3000;
  bit           ring_seen        = 1'b0;
  int           ring_passed      = 0;

  int           status_count [4] = '{0, 0, 0, 0};
  int           abandoned_count  = 0;

  longint       ring_accepted  [int];
  longint       ring_answered  [int];
  bit           ring_abandoned [int];
  logic [1:0]   ring_status    [int];
  logic [31:0]  ring_rdata     [int];

  function automatic logic [63:0] make_flit(logic [5:0] dest, logic [1:0] kind, logic [5:0] source,
                                            logic [1:0] status, logic [15:0] address, logic [31:0] data);
    return {dest, kind, source, status, address, data};
  endfunction

  function automatic logic [63:0] pass_flit();
    logic [63:0] flit;
    flit = {$urandom, $urandom};
    if (flit[57:56] <= FLIT_WRITE && flit[63:58] == RING_ID) begin
      flit[63:58] = RING_ID ^ 6'h01;
    end
    if (flit[57:56] == FLIT_RESPONSE && flit[55:50] == RING_ID) begin
      flit[55:50] = RING_ID ^ 6'h04;
    end
    return flit;
  endfunction

  // Bits 15:12 and 7:6 of the address are ignored, so they carry noise
  function automatic int ring_request(bit write, int unit, int address, logic [31:0] data);
    ring_send_t  entry;
    logic [5:0]  source;
    logic [15:0] full_address;
    source = 6'($urandom);
    if (source == RING_ID) begin
      source = source ^ 6'h10;
    end
    full_address = {4'($urandom), 4'(unit), 2'($urandom), 6'(address)};
    entry.flit  = make_flit(RING_ID, write ? FLIT_WRITE : FLIT_READ, source, 2'($urandom), full_address,
                            write ? data : $urandom);
    entry.token = ring_token_next++;
    ring_send_q.push_back(entry);
    return entry.token;
  endfunction

  function automatic void ring_response(logic [63:0] flit);
    ring_flight_t request;
    logic [1:0]   kind;
    int           unit;
    request = ring_outstanding.pop_front();
    kind    = request.flit[57:56];
    unit    = int'(request.flit[43:40]);
    if (flit[47:32] != request.flit[47:32]) begin
      fail($sformatf("ring response address %h, request address %h", flit[47:32], request.flit[47:32]));
    end
    if (flit[49:48] == 2'd3) begin
      fail("ring response status 3");
    end
    if (flit[49:48] != STATUS_OK && flit[31:0] != 0) begin
      fail($sformatf("ring response status %0d with data %h", flit[49:48], flit[31:0]));
    end
    if (flit[49:48] == STATUS_OK && kind == FLIT_WRITE && flit[31:0] != request.flit[31:0]) begin
      fail($sformatf("ring write response data %h, written %h", flit[31:0], request.flit[31:0]));
    end
    if (unit >= 9 && flit[49:48] == STATUS_OK) begin
      fail($sformatf("ring access to unit %0d answered with status 0", unit));
    end
    if (unit < 9 && flit[49:48] == STATUS_NONE) begin
      fail($sformatf("ring access to unit %0d answered with status 2", unit));
    end
    status_count[flit[49:48]]++;
    ring_status[request.token]   = flit[49:48];
    ring_rdata[request.token]    = flit[31:0];
    ring_answered[request.token] = cycle;
  endfunction

  always @(posedge ring_clk) begin
    logic [63:0] flit;
    ring_cycle++;

    if (!ring_rst_n && ring_seen) begin
      ring_fall_cycle   = ring_cycle;
      ring_fall_exact   = $realtime - ring_fall_time >= EXACT_LEAD * 2.0 * RING_HALF;
      ring_reset_active = 1'b1;
    end
    if (ring_rst_n && !ring_seen) begin
      ring_reset_active = 1'b0;
      foreach (ring_outstanding[i]) begin
        ring_abandoned[ring_outstanding[i].token] = 1'b1;
        abandoned_count++;
      end
      ring_outstanding = {};
      ring_passing     = {};
    end
    ring_seen = ring_rst_n;

    if (ring_reset_active && ring_cycle - ring_fall_cycle >= RING_REACH && (ring_in_ready || ring_out_valid)) begin
      fail($sformatf("ring reset: ring_in_ready %0d ring_out_valid %0d", ring_in_ready, ring_out_valid));
    end

    // A flit taken at ring edge 3, where the ring side takes its reset, is lost
    if (ring_reset_active && ring_cycle - ring_fall_cycle + 1 == RING_EDGE - 1) begin
      ring_taken_before = ring_in_valid && ring_in_ready;
    end
    if (ring_reset_active && ring_fall_exact && ring_cycle - ring_fall_cycle + 1 == RING_EDGE && ring_in_ready) begin
      fail($sformatf("ring reset: ring_in_ready 1 at ring_clk edge %0d after ring_rst_n fell, expected 0", RING_EDGE));
    end

    // Flits out, once the power-up reset has reached the ring side
    if (ring_out_valid && ring_out_ready && ring_cycle > RING_REACH) begin
      flit = ring_out_data;
      if (flit[57:56] == FLIT_RESPONSE && flit[55:50] == RING_ID && ring_outstanding.size() > 0 &&
          flit[63:58] == ring_outstanding[0].flit[55:50]) begin
        ring_response(flit);
      end else if (ring_passing.size() == 0) begin
        fail($sformatf("ring_out flit %h not expected", flit));
      end else begin
        if (flit != ring_passing[0].flit) begin
          fail($sformatf("ring_out flit %h, expected %h", flit, ring_passing[0].flit));
        end
        if (ring_outstanding.size() > 0 && ring_outstanding[0].arrival < ring_passing[0].arrival) begin
          fail("ring flit left ahead of the response to an earlier request");
        end
        void'(ring_passing.pop_front());
        ring_passed++;
      end
    end
    ring_out_ready <= ring_out_random ? 1'($urandom) : 1'b1;

    // Flits in
    if (ring_in_valid && ring_in_ready) begin
      ring_flight_t flight;
      flight.flit         = ring_shown.flit;
      flight.token        = ring_shown.token;
      flight.arrival     = ring_arrival++;
      flight.accept_cycle = cycle;
      if (ring_shown.token > 0) begin
        ring_outstanding.push_back(flight);
        ring_accepted[ring_shown.token] = cycle;
      end else begin
        ring_passing.push_back(flight);
      end
      ring_shown_valid = 1'b0;
    end
    if (!ring_shown_valid) begin
      if (ring_send_q.size() > 0) begin
        ring_shown       = ring_send_q.pop_front();
        ring_shown_valid = 1'b1;
      end else if (ring_pass_percent > 0 && $urandom_range(0, 99) < ring_pass_percent) begin
        ring_shown.flit  = pass_flit();
        ring_shown.token = 0;
        ring_shown_valid = 1'b1;
      end
    end
    ring_in_valid <= ring_shown_valid;
    ring_in_data  <= ring_shown_valid ? ring_shown.flit : {$urandom, $urandom};
  end

  initial begin
    ring_in_valid  = 1'b0;
    ring_in_data   = '0;
    ring_out_ready = 1'b1;
  end

  function automatic void ring_stall_check();
    if (ring_outstanding.size() > 0 && cycle - ring_outstanding[0].accept_cycle > ring_timeout) begin
      fail($sformatf("ring request accepted at cycle %0d not answered", ring_outstanding[0].accept_cycle));
      ring_outstanding[0].accept_cycle = cycle;
    end
    if (ring_passing.size() > 0 && cycle - ring_passing[0].accept_cycle > ring_timeout) begin
      fail($sformatf("ring flit accepted at cycle %0d not passed on", ring_passing[0].accept_cycle));
      ring_passing[0].accept_cycle = cycle;
    end
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic ring_wait(int token, output logic [1:0] status, output logic [31:0] data, output bit abandoned);
    while (!ring_answered.exists(token) && !ring_abandoned.exists(token)) begin
      @(posedge clk);
    end
    abandoned = ring_abandoned.exists(token) && !ring_answered.exists(token);
    status    = abandoned ? 2'd3 : ring_status[token];
    data      = abandoned ? 32'd0 : ring_rdata[token];
  endtask

  task automatic ring_wait_accept(int token);
    while (!ring_accepted.exists(token)) begin
      @(posedge clk);
    end
  endtask

  function automatic void model_reg_write(int unit, int address, logic [31:0] data);
    if (unit == SPINE_UNIT) begin
      if (address == REG_TICK_DIV) begin
        model_tick_div = data[15:0];
        tick_phase     = 0;
      end
    end else if (unit < PORTS) begin
      if (address == REG_WINDOW) begin
        model_window[unit] = data[14:0];
      end else if (address >= REG_SLICE_LEN && address < REG_SLICE_LEN + 8) begin
        model_slice_len[unit][address - REG_SLICE_LEN] = data[13:0];
      end else if (address >= REG_MASK && address < REG_MASK + 32 && (address - REG_MASK) % 4 < HDR_BEATS) begin
        model_mask[unit][(address - REG_MASK) / 4][(address - REG_MASK) % 4] =
          data & mask_bits((address - REG_MASK) % 4);
      end
    end
  endfunction

  // Value that a read must return; exact is cleared where the bench cannot know it
  function automatic logic [31:0] model_reg_read(int unit, int address, output bit exact);
    exact = 1'b1;
    if (unit == SPINE_UNIT) begin
      if (address == REG_TICK_DIV) begin
        return 32'(model_tick_div);
      end
      if (address == REG_TIME_NOW) begin
        exact = 1'b0;
      end
      return 32'd0;
    end
    if (unit >= PORTS) begin
      return 32'd0;
    end
    case (address)
      REG_WINDOW:     return 32'(model_window[unit]);
      REG_STATUS: begin
        exact = cycle - core_rise_cycle > TABLE_CLEAR + 40;
        return 32'd1;
      end
      REG_RX_FRAMES:  return model_rx_frames[unit];
      REG_DUP_FRAMES: return model_dup_frames[unit];
      REG_BAD_FRAMES: return model_bad_frames[unit];
      default: begin
        if (address >= REG_SLICE_LEN && address < REG_SLICE_LEN + 8) begin
          return 32'(model_slice_len[unit][address - REG_SLICE_LEN]);
        end
        if (address >= REG_MASK && address < REG_MASK + 32 && (address - REG_MASK) % 4 < HDR_BEATS) begin
          return model_mask[unit][(address - REG_MASK) / 4][(address - REG_MASK) % 4];
        end
        return 32'd0;
      end
    endcase
  endfunction

  typedef struct {
    int          token;
    int          unit;
    int          address;
    logic [31:0] data;
  } posted_t;

  posted_t posted [$];

  function automatic void reg_post(int unit, int address, logic [31:0] data);
    posted_t entry;
    entry.token   = ring_request(1'b1, unit, address, data);
    entry.unit    = unit;
    entry.address = address;
    entry.data    = data;
    posted.push_back(entry);
  endfunction

  task automatic reg_flush();
    logic [1:0]  status;
    logic [31:0] data;
    bit          abandoned;
    while (posted.size() > 0) begin
      posted_t entry;
      entry = posted.pop_front();
      ring_wait(entry.token, status, data, abandoned);
      if (abandoned || status != STATUS_OK) begin
        fail($sformatf("write of unit %0d register %h: status %0d abandoned %0d",
                       entry.unit, entry.address, status, abandoned));
      end else begin
        model_reg_write(entry.unit, entry.address, entry.data);
      end
    end
  endtask

  task automatic reg_write(int unit, int address, logic [31:0] data);
    reg_post(unit, address, data);
    reg_flush();
  endtask

  task automatic reg_read(int unit, int address, output logic [31:0] data, output logic [1:0] status);
    int token;
    bit abandoned;
    token = ring_request(1'b0, unit, address, 32'd0);
    ring_wait(token, status, data, abandoned);
  endtask

  task automatic reg_check(int unit, int address);
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  status;
    bit          exact;
    reg_read(unit, address, data, status);
    expected = model_reg_read(unit, address, exact);
    if (unit >= 9) begin
      if (status != STATUS_NONE) begin
        fail($sformatf("read of unit %0d: status %0d, expected 2", unit, status));
      end
    end else if (status != STATUS_OK) begin
      fail($sformatf("read of unit %0d register %h: status %0d", unit, address, status));
    end else if (exact && data != expected) begin
      fail($sformatf("read of unit %0d register %h: %h, expected %h", unit, address, data, expected));
    end
  endtask

  task automatic check_counters();
    for (int k = 0; k < PORTS; k++) begin
      reg_check(k, REG_RX_FRAMES);
      reg_check(k, REG_DUP_FRAMES);
      reg_check(k, REG_BAD_FRAMES);
    end
  endtask

  task automatic write_all_slices(int address, logic [31:0] data);
    for (int k = 0; k < PORTS; k++) begin
      reg_post(k, address, data);
    end
    reg_flush();
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit traffic_idle();
    for (int k = 0; k < PORTS; k++) begin
      if (send_q[k].size() > 0 || rx_frame[k] != null || rx_valid[k] || wait_report[k].size() > 0 ||
          wait_tx[k].size() > 0 || tx_done[k].size() > 0 || tx_partial[k] != null) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain(int limit = 20000);
    int waited;
    int quiet;
    waited = 0;
    quiet  = 0;
    while (quiet < 8) begin
      @(posedge clk);
      quiet = traffic_idle() ? quiet + 1 : 0;
      if (++waited > limit) begin
        for (int k = 0; k < PORTS; k++) begin
          $display("  port %0d: to send %0d, waiting for verdict %0d, kept not sent %0d, sent not matched %0d",
                   k, send_q[k].size(), wait_report[k].size(), wait_tx[k].size(), tx_done[k].size());
        end
        fail("traffic did not drain");
        return;
      end
    end
  endtask

  task automatic wait_ready(int limit = 3000);
    int waited;
    waited = 0;
    while (rx_ready != '1) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("rx_ready %b after %0d cycles", rx_ready, limit));
        return;
      end
    end
  endtask

  // Pin resets are asynchronous, so they move a fraction of a period after an edge
  task automatic core_reset_pulse(int length);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    #(40.0);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_up();
    model_reset();
    repeat (6) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    #(23.1);
    ring_rst_n = 1'b1;
    wait_ready();
  endtask

  function automatic void send(int port, Frame frame);
    send_q[port].push_back(frame);
  endfunction

  function automatic int random_other(int port);
    int other;
    other = $urandom_range(0, PORTS - 2);
    return (other >= port) ? other + 1 : other;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Throughput at 65 bytes, copies spread over the ports
  task automatic test_workload();
    localparam int POSITIONS = 1150;
    Frame   history [$];
    Frame   here    [PORTS];
    longint first_beats [PORTS];
    real    lowest;
    watchdog_cycles = cycle + 20000;

    for (int i = 0; i < POSITIONS; i++) begin
      for (int k = 0; k < PORTS; k++) begin
        int   choice;
        Frame frame;
        choice = $urandom_range(0, 99);
        if (k > 0 && choice < 30) begin
          frame = here[$urandom_range(0, k - 1)].copy();
        end else if (i >= 120 && choice < 45) begin
          frame = history[(i - 110) * PORTS + $urandom_range(0, PORTS - 1)].copy();
        end else begin
          frame = new_frame(65, $urandom_range(0, 7), k);
        end
        here[k] = frame;
        history.push_back(frame);
        send(k, frame);
      end
    end

    wait_cycles(200);
    for (int k = 0; k < PORTS; k++) begin
      first_beats[k] = rx_beats[k];
    end
    wait_cycles(3000);
    lowest = 1.0e9;
    for (int k = 0; k < PORTS; k++) begin
      real rate;
      rate = real'(rx_beats[k] - first_beats[k]) * 1000.0 / (3000.0 * period_ns);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    drain();
    check_counters();
    $display("FIGURE port_mbeat_s %0.1f", lowest);
    if (lowest < 882.0) begin
      fail($sformatf("lowest port rate %0.1f Mbeat/s is below 882", lowest));
    end

    // The full-rate traffic ends here, and a power window should end with it
    $display("FIGURE rate_end_ns %0d", longint'($time));
    workload_paths();
  endtask

  // The slice's own sign-off runs only the workload, so its egress, shard and
  // register paths are exercised here, after the rate has been measured.
  task automatic workload_paths();
    localparam int EVICT_SET = 200;
    Frame tags  [9];
    int   order [5] = '{0, 2, 1, 8, 2};
    Frame frame;
    watchdog_cycles = cycle + 80000;

    // Cuts, bad frames, held FCS and short eop beats under tx back-pressure
    tx_ready_random = 1'b1;
    held_fcs_frames(6);
    for (int length = 33; length <= 36; length++) begin
      send(0, new_frame(length, 0, 0));
      frame = new_frame(length, 1, 0);
      flip_bit(frame);
      send(0, frame);
    end
    send(0, new_frame(5, 0, 0));
    drain();
    tx_ready_random = 1'b0;

    // One-cycle tick, then a window on shard 0 that all its entries have
    // outlived, so that its sweep has expired entries to clear
    reg_write(SPINE_UNIT, REG_TICK_DIV, 0);
    wait_cycles(2500);
    reg_write(0, REG_WINDOW, 2000);

    // Lookups from every port into shard 0 while the sweep clears
    for (int n = 0; n < 40; n++) begin
      for (int k = 0; k < PORTS; k++) begin
        send(k, new_frame(64, 0, k, 0, (n * PORTS + k) % EVICT_SET));
      end
    end
    drain();

    // Eight ways filled 100 ticks apart, an eviction, then copies that follow it
    for (int i = 0; i < 9; i++) begin
      tags[i] = new_frame(80, 0, 0, 0, EVICT_SET);
      tags[i].send_at = cycle + 2 + 100 * i;
      send(0, tags[i]);
    end
    drain();
    for (int i = 0; i < 5; i++) begin
      frame = tags[order[i]].copy();
      frame.send_at = cycle + 40;
      send(0, frame);
      drain();
    end

    forwarded_updates();
    check_counters();
    check_register_map(0);
  endtask

  // Lookups into shard 0 that follow an insert into the same set within two
  // lookups, so that the shard must forward the insert from its scoreboard.
  // WINDOW 512 has only bit 9 set. Each round uses fresh sets and starts at
  // another point of the sweep pass, so that the sweep's skip way varies.
  task automatic forwarded_updates();
    localparam int ROUNDS     = 6;
    localparam int FIRST_SET  = 208;
    Frame sent [$];
    Frame frame;
    Frame first;
    Frame second;
    reg_write(0, REG_WINDOW, 512);
    wait_cycles(600);

    for (int round = 0; round < ROUNDS; round++) begin
      int set;
      set  = FIRST_SET + 4 * round;
      sent = {};

      // One entry ahead, then two new tags back to back
      frame = new_frame(64, 0, 0, 0, set);
      frame.send_at = cycle + 2;
      send(0, frame);
      sent.push_back(frame);
      first  = new_frame(64, 0, 0, 0, set);
      second = new_frame(64, 0, 0, 0, set);
      first.send_at = cycle + 30;
      send(0, first);
      send(0, second);
      sent.push_back(first);
      sent.push_back(second);

      // Two new tags back to back in an empty set
      first  = new_frame(64, 0, 0, 0, set + 1);
      second = new_frame(64, 0, 0, 0, set + 1);
      send(0, first);
      send(0, second);
      sent.push_back(first);
      sent.push_back(second);

      // A copy right behind its original
      frame = new_frame(64, 0, 0, 0, set + 2);
      send(0, frame);
      send(0, frame.copy());
      sent.push_back(frame);
      drain();

      // Every tag is still in its set
      foreach (sent[i]) begin
        frame = sent[i].copy();
        frame.send_at = cycle + 10;
        send(1 + i % (PORTS - 1), frame);
      end
      drain();
      wait_cycles(300 + 250 * round);
    end
  endtask

  // Verdict latency without contention, one frame in flight at a time
  task automatic test_latency();
    int   lengths [$] = '{5, 6, 7, 8, 9, 10, 12, 20, 31, 32, 33, 36, 37, 60, 63, 64, 65, 66, 67, 68, 69,
                         70, 95, 96, 97, 99, 100, 127, 128, 129, 200, 600, 1514};
    Frame sent [$];
    watchdog_cycles = cycle + 20000;
    measure_latency = 1'b1;

    for (int i = 0; i < lengths.size(); i++) begin
      Frame frame;
      frame = new_frame(lengths[i], i % 8, i % PORTS, (3 * i) % PORTS, i);
      sent.push_back(frame);
      send(i % PORTS, frame);
      drain();
    end

    // Duplicates take the same path
    for (int i = 0; i < lengths.size(); i += 2) begin
      send(random_other(i % PORTS), sent[i].copy());
      drain();
    end

    measure_latency = 1'b0;
    check_counters();
    $display("FIGURE verdict_cycles %0d", latency_max);
    // Without contention the specification gives at most 14, inside the bound of 15
    if (latency_max > 14 || latency_max < 0) begin
      fail($sformatf("verdict latency %0d cycles without contention, specified 14", latency_max));
    end
  endtask

  // One port into one shard at one 64-byte frame every two cycles
  task automatic test_one_shard();
    localparam int STREAM_FRAMES = 5200;
    localparam int PORT   = 2;
    localparam int SHARD  = 5;
    Frame stream [$];
    watchdog_cycles = cycle + 40000;
    jitter_cycles   = 10;

    write_all_slices(REG_WINDOW, 500);
    reg_write(SPINE_UNIT, REG_TICK_DIV, 0);
    wait_cycles(1100);

    for (int j = 0; j < STREAM_FRAMES; j++) begin
      Frame frame;
      if (j % 2 == 0 || j < 12) begin
        frame = new_frame(64, 0, PORT, SHARD, (j / 2) % 256);
      end else begin
        frame = stream[j - ((j / 2) % 12) - 1].copy();
      end
      stream.push_back(frame);
      send(PORT, frame);
    end

    while (rx_beats[PORT] == 0) begin
      @(posedge clk);
    end
    ready_watch[PORT] = 1'b1;
    while (send_q[PORT].size() > 0) begin
      @(posedge clk);
    end
    ready_watch[PORT] = 1'b0;
    drain();
    check_counters();
  endtask

  // rx_valid low for a few cycles after the sop beat, while the idle fields
  // carry other profiles, ahead of the masked second beat
  function automatic Frame after_sop_gap(Frame frame);
    frame.pause_beat = 1;
    frame.pause      = $urandom_range(0, 4);
    return frame;
  endfunction

  // Copies that differ only in masked bytes, and so in their FCS
  task automatic test_masked();
    Frame later [$];
    int   later_port [$];
    watchdog_cycles = cycle + 40000;

    // Masks: TTL and IP checksum, IP addresses, upper window, two spans
    for (int k = 0; k < PORTS; k++) begin
      reg_post(k, REG_MASK + 4 * 1 + 0, (32'd1 << 22) | (32'd1 << 24) | (32'd1 << 25));
      reg_post(k, REG_MASK + 4 * 2 + 0, 32'h03FC_0000);
      if (HDR_BEATS > 1) begin
        reg_post(k, REG_MASK + 4 * 3 + 1, 32'hFFFF_FFFF);
        reg_post(k, REG_MASK + 4 * 4 + 1, 32'hF000_0000);
      end
      reg_post(k, REG_MASK + 4 * 4 + 0, 32'h0000_3FC0);
      reg_post(k, REG_MASK + 4 * 3 + 0, 32'h8000_0000);
    end
    reg_flush();

    for (int round = 0; round < 160; round++) begin
      Frame base;
      int   length;
      int   prof;
      int   copies;
      int   used;
      length = (round % 4 == 0) ? $urandom_range(10, 63) : $urandom_range(64, 99);
      prof   = (round % 5 == 0) ? 0 : $urandom_range(1, 4);
      base   = new_frame(length, prof, 0);
      copies = $urandom_range(2, 4);
      used   = 0;
      for (int c = 0; c < copies; c++) begin
        int port;
        do begin
          port = $urandom_range(0, PORTS - 1);
        end while (used[port]);
        used[port] = 1'b1;
        send(port, after_sop_gap((c == 0) ? base : masked_copy(base, port)));
      end
      if (round % 3 == 0) begin
        later.push_back(masked_copy(base, 0));
        later_port.push_back($urandom_range(0, PORTS - 1));
      end
      if (later.size() > 0 && round % 3 == 2 && round > 60) begin
        send(later_port.pop_front(), after_sop_gap(later.pop_front()));
      end
      wait_cycles($urandom_range(6, 30));
    end
    wait_cycles(300);
    while (later.size() > 0) begin
      send(later_port.pop_front(), after_sop_gap(later.pop_front()));
      wait_cycles(4);
    end
    drain();
    check_counters();
  endtask

  // FCS beats held in the tx queue for a late rx eop beat. The pause after
  // the hashed beats lets the egress catch up with rx, and the tx_ready drop
  // at the eop beat fills the queue just as the FCS is released.
  task automatic held_fcs_frames(int frames_per_port);
    for (int k = 0; k < PORTS; k++) begin
      reg_post(k, REG_SLICE_LEN + 0, 0);
      reg_post(k, REG_SLICE_LEN + 1, $urandom_range(1, 28));
      reg_post(k, REG_SLICE_LEN + 2, 32 * $urandom_range(0, 2) + $urandom_range(29, 31));
      reg_post(k, REG_SLICE_LEN + 3, 32 * $urandom_range(1, 3));
      reg_post(k, REG_SLICE_LEN + 4, 32 * $urandom_range(8, 11) + $urandom_range(29, 31));
      reg_post(k, REG_SLICE_LEN + 5, 32 * $urandom_range(8, 11) + $urandom_range(1, 28));
      reg_post(k, REG_SLICE_LEN + 6, $urandom_range(1, 300));
      reg_post(k, REG_SLICE_LEN + 7, $urandom_range(1, 300));
    end
    reg_flush();

    tx_drop_at_eop = 1'b1;
    for (int n = 0; n < frames_per_port; n++) begin
      for (int k = 0; k < PORTS; k++) begin
        Frame frame;
        int   prof;
        int   length;
        int   limit;
        case (n % 8)
          0, 4:    prof = 0;
          1, 5:    prof = 4;
          2, 6:    prof = 5;
          3:       prof = $urandom_range(1, 3);
          default: prof = $urandom_range(6, 7);
        endcase
        limit = int'(model_slice_len[k][prof]);
        if (prof == 0) begin
          length = 32 * $urandom_range(10, 16) + $urandom_range(1, 5);
        end else if ($urandom_range(0, 1) == 0) begin
          length = limit + $urandom_range(5, 70);
        end else begin
          length = 32 * (limit / 32 + $urandom_range(1, 6)) + $urandom_range(1, 32);
        end
        frame            = new_frame(length, prof, k);
        frame.gap        = $urandom_range(0, 4);
        frame.pause_beat = hashed_beat(frame) + 1;
        frame.pause      = $urandom_range(12, 24);
        frame.eop_gap    = ($urandom_range(0, 3) != 0) ? 0 : $urandom_range(1, 30);
        if ($urandom_range(0, 3) == 0) begin
          flip_bit(frame);
        end else if ($urandom_range(0, 7) == 0) begin
          frame.rx_err = 1'b1;
        end
        send(k, frame);
      end
    end
    drain();
    tx_drop_at_eop = 1'b0;
  endtask

  // SLICE_LEN of the frame's profile written while the frame leaves, once it
  // has been reported and sent_beats of its beats are out. The frame must
  // leave whole under the old or the new value, and the frames behind it,
  // whose sop follows the write, under the new one.
  task automatic slice_len_while_leaving(int port, Frame frame, int written, int sent_beats, Frame behind [$]);
    int          token;
    int          old_limit;
    int          waited;
    int          leave_limit;
    logic [31:0] data;
    logic [1:0]  status;
    bit          abandoned;

    send(port, frame);
    foreach (behind[i]) begin
      send(port, behind[i]);
    end

    // Write
    waited = 0;
    while (!frame.reported || (sent_beats > 0 && (tx_partial[port] == null ||
                                                 tx_partial[port].bytes.size() < 32 * sent_beats))) begin
      @(posedge clk);
      if (++waited > 2000) begin
        fail($sformatf("bench: port %0d frame not reported or not leaving before the SLICE_LEN write", port));
        return;
      end
    end
    token = ring_request(1'b1, port, REG_SLICE_LEN + frame.prof, 32'(written));
    ring_wait(token, status, data, abandoned);
    if (abandoned || status != STATUS_OK) begin
      fail($sformatf("write of SLICE_LEN[%0d] of unit %0d: status %0d abandoned %0d", frame.prof, port, status, abandoned));
      return;
    end
    if (frame.pause > 0 && !(rx_frame[port] == frame && rx_next[port] == frame.pause_beat)) begin
      fail($sformatf("bench: port %0d SLICE_LEN write answered after the frame's rx pause", port));
    end
    if (wait_tx[port].size() == 0 || wait_tx[port][0] != frame) begin
      fail($sformatf("bench: port %0d frame had left before the SLICE_LEN write was answered", port));
    end

    // Either value for the frame, the new one behind it
    old_limit = int'(model_slice_len[port][frame.prof]);
    model_reg_write(port, REG_SLICE_LEN + frame.prof, 32'(written));
    frame.other_tx_bytes = survivor_bytes(frame, written);
    frame.other_valid    = 1'b1;

    // Frame ends
    leave_limit = frame.beats() + frame.pause + frame.eop_gap + 300;
    waited      = 0;
    while (wait_tx[port].size() > 0 && wait_tx[port][0] == frame) begin
      @(posedge clk);
      if (++waited > leave_limit) begin
        fail($sformatf("port %0d: frame accepted at cycle %0d stopped after %0d tx bytes; SLICE_LEN[%0d] went from %0d to %0d while it left",
                       port, frame.sop_cycle, (tx_partial[port] == null) ? 0 : tx_partial[port].bytes.size(),
                       frame.prof, old_limit, written));
        break;
      end
    end
  endtask

  // Three ports at once, so that one that stops does not hide the others.
  // Ports 2 and 3 start 150 cycles later, so that the write on port 1 lands
  // early in its frame; their two writes then queue behind each other, which
  // the rx pauses of 400 cycles cover.
  task automatic slice_len_writes();
    Frame jumbo;
    Frame held;
    Frame long_cut;
    Frame jumbo_behind [$];
    Frame held_behind  [$];
    Frame cut_behind   [$];

    // Port 1: uncut jumbo frame, cut to 40 bytes once it has begun to leave
    reg_post(1, REG_SLICE_LEN + 7, 0);
    jumbo = new_frame(16383, 7, 1);
    for (int n = 0; n < 4; n++) begin
      jumbo_behind.push_back(new_frame($urandom_range(40, 300), (n % 2 == 0) ? 7 : 0, 1));
    end

    // Port 3: cut at 59, so that beat 1 carries the FCS and waits for the
    // rx eop check, then raised to 1,633 while rx pauses before beat 3
    reg_post(3, REG_SLICE_LEN + 5, 59);
    held            = new_frame(527, 5, 3);
    held.pause_beat = 3;
    held.pause      = 400;
    for (int n = 0; n < 4; n++) begin
      held_behind.push_back(new_frame($urandom_range(500, 2000), 5, 3));
    end

    // Port 2: long frame cut at 1 to 100 bytes, then no cut
    reg_post(2, REG_SLICE_LEN + 6, $urandom_range(1, 100));
    long_cut            = new_frame($urandom_range(4000, 16383), 6, 2);
    long_cut.pause_beat = 8;
    long_cut.pause      = 400;
    for (int n = 0; n < 3; n++) begin
      cut_behind.push_back(new_frame($urandom_range(40, 600), 6, 2));
    end
    reg_flush();
    held.send_at     = cycle + 150;
    long_cut.send_at = cycle + 150;

    fork
      slice_len_while_leaving(1, jumbo, 40, 1, jumbo_behind);
      slice_len_while_leaving(3, held, 1633, 1, held_behind);
      slice_len_while_leaving(2, long_cut, 0, 0, cut_behind);
    join
    drain();
  endtask

  // Every cut length, bad FCS, rx_err and the known-good frame
  task automatic test_slicing();
    watchdog_cycles = cycle + 60000;

    for (int batch = 0; batch < 3; batch++) begin
      Frame good [$];
      for (int k = 0; k < PORTS; k++) begin
        for (int p = 0; p < 8; p++) begin
          int length;
          if (batch == 0) begin
            length = 1 + 8 * k + p;
          end else if (batch == 1) begin
            length = 65 + 8 * k + p;
          end else begin
            length = (p == 0) ? 0 : (p == 1) ? 16383 : $urandom_range(129, 400);
          end
          reg_post(k, REG_SLICE_LEN + p, 32'(length) | (32'($urandom) << 14));
        end
      end
      reg_flush();

      for (int n = 0; n < 48; n++) begin
        for (int k = 0; k < PORTS; k++) begin
          Frame frame;
          int   choice;
          choice = $urandom_range(0, 99);
          frame  = new_frame((n < 24) ? $urandom_range(5, 140) : $urandom_range(5, 420), $urandom_range(0, 7), k);
          if (choice < 15) begin
            flip_bit(frame);
          end else if (choice < 25) begin
            frame.rx_err = 1'b1;
          end else begin
            good.push_back(frame);
          end
          send(k, frame);
        end
        wait_cycles($urandom_range(0, 6));
      end
      wait_cycles(200);

      // Bad copies of good frames are still duplicates
      for (int n = 0; n < 16; n++) begin
        Frame frame;
        frame = good[$urandom_range(0, good.size() - 1)].copy();
        for (int b = 0; b < 4; b++) begin
          frame.bytes[frame.length() - 1 - b] = ~frame.bytes[frame.length() - 1 - b];
        end
        send($urandom_range(0, PORTS - 1), frame);
      end

      if (batch == 2) begin
        Frame frame;
        Frame jumbo;

        // Frames far longer than the frame buffer, cut and uncut, and a copy
        jumbo = new_frame(16383, 0, 4);
        send(4, jumbo);
        send(5, new_frame(9000, 3, 5));
        send(6, new_frame(12000, 1, 6));
        drain();
        send(7, jumbo.copy());

        frame         = new();
        frame.literal = 1'b1;
        for (int i = 0; i < 13; i++) begin
          frame.bytes.push_back(literal_frame[i]);
        end
        send(0, frame);
      end
      drain();
    end

    held_fcs_frames(80);
    slice_len_writes();
    check_counters();
    if (!literal_seen) begin
      fail("known-good frame was not sent on tx");
    end
  endtask

  // Full sets in every shard next to older entries that expire, and copies
  // at full rate for longer than a sweep pass, so that the sweep reads and
  // clears beside live entries while lookups hit them. Port k feeds shard k.
  task automatic full_sets();
    localparam int TICK_CYCLES = 4;
    localparam int FULL_WINDOW = 2500;
    localparam int FULL_SETS   = 32;
    localparam int OLD_SETS    = 64;
    localparam int OLD_FULL    = 32;
    Frame   filled   [PORTS][$];
    Frame   last_old [PORTS];
    int     old_sent [PORTS];
    Frame   frame;
    longint full_start;
    longint soak_end;

    reg_write(SPINE_UNIT, REG_TICK_DIV, TICK_CYCLES - 1);
    write_all_slices(REG_WINDOW, FULL_WINDOW);
    wait_cycles(1100);

    // Old entries, left to expire: one in each upper set, and eight in each
    // even set from 64. The new full sets follow 8,000 cycles later, so the
    // old entries expire almost two sweep passes before the copies end.
    full_start = cycle + 8000;
    for (int k = 0; k < PORTS; k++) begin
      for (int set = 128; set < 128 + OLD_SETS; set++) begin
        send(k, new_frame(64, 0, k, k, set));
      end
      for (int way = 0; way < WAYS; way++) begin
        for (int set = 0; set < OLD_FULL; set++) begin
          last_old[k] = new_frame(64, 0, k, k, 64 + 2 * set);
          send(k, last_old[k]);
        end
      end
      old_sent[k] = 0;
    end

    // Eight entries in each lower set and in each odd set from 65, so that
    // expired and live entries alternate, with copies one to three lookups behind
    for (int k = 0; k < PORTS; k++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int set = 0; set < FULL_SETS + OLD_FULL; set++) begin
          frame = new_frame(64, 0, k, k, (set < FULL_SETS) ? set : 65 + 2 * (set - FULL_SETS));
          frame.send_at = full_start;
          filled[k].push_back(frame);
          send(k, frame);
          if (filled[k].size() > 3 && $urandom_range(0, 1) == 0) begin
            send(k, filled[k][filled[k].size() - 1 - $urandom_range(0, 2)].copy());
          end
        end
      end
    end

    // Copies until shortly before the full sets expire. Once the old entries
    // have expired, some new frames go to the even sets and read them.
    soak_end = full_start + TICK_CYCLES * FULL_WINDOW - 600;
    while (cycle < soak_end) begin
      for (int k = 0; k < PORTS; k++) begin
        while (send_q[k].size() < 8) begin
          if (last_old[k].looked_up && cycle > last_old[k].hashed_cycle + TICK_CYCLES * (FULL_WINDOW + 10) &&
              old_sent[k] < 4 * OLD_FULL && $urandom_range(0, 15) == 0) begin
            send(k, new_frame(64, 0, k, k, 64 + 2 * (old_sent[k] % OLD_FULL)));
            old_sent[k]++;
          end else begin
            send(k, filled[k][$urandom_range(0, filled[k].size() - 1)].copy());
          end
        end
      end
      @(posedge clk);
    end
    drain();
  endtask

  // Seven tags into an empty set of shard 0 before the crossing, and an
  // eighth after it, which must take the one free way. An empty way reads as
  // stamp 0, so just after the crossing its age is below that of the live
  // entries, and treating it as taken would evict the oldest live entry.
  // The crossing is known from TIME_NOW only to within the ring read time,
  // so four sets start 40 ticks apart, each from its own port.
  function automatic void crossing_fill(longint crossing);
    int   ports [4] = '{1, 2, 3, 5};
    Frame frame;
    Frame filled [$];
    for (int group = 0; group < 4; group++) begin
      longint start;
      start  = crossing - 110 + 40 * group;
      filled = {};
      for (int i = 0; i < WAYS; i++) begin
        frame = new_frame(64, 0, ports[group], 0, 240 + group);
        frame.send_at = (i < WAYS - 1) ? start + 2 * i : start + 56;
        send(ports[group], frame);
        filled.push_back(frame);
      end
      foreach (filled[i]) begin
        frame = filled[i].copy();
        frame.send_at = start + 62;
        send(ports[group], frame);
      end
    end
  endfunction

  // Window edges, eviction, timestamp wrap and the sweep lockout
  task automatic test_ageing();
    localparam int LOCK_SHARD  = 4;
    localparam int LOCK_SET    = 77;
    localparam int LOCK_FRAMES = 32790;
    Frame        frame;
    Frame        lock_frame;
    logic [31:0] value;
    logic [1:0]  status;
    longint      read_cycle;
    longint      offset;
    longint      drift;
    bit          pairs_sent;
    bit          crossing_sent;
    longint      start;
    Frame        alone [PORTS];
    Frame        again [PORTS];
    watchdog_cycles = cycle + 140000;
    jitter_cycles   = 3;

    full_sets();

    // Four-cycle tick and a window of 25 ticks, except 1000 on slice 6 (eviction) and 0 on slice 7
    reg_write(SPINE_UNIT, REG_TICK_DIV, 3);
    for (int k = 0; k < PORTS; k++) begin
      reg_post(k, REG_WINDOW, (k == 6) ? 1000 : (k == 7) ? 0 : 25);
    end
    reg_flush();
    wait_cycles(1100);

    // Copies 22 ticks (inside) and 27 ticks (outside) after the first
    for (int i = 0; i < 8; i++) begin
      frame = new_frame(64 + 8 * i, 0, i % 4, i % 4, 10 + i);
      start = cycle + 2;
      frame.send_at = start;
      send(i % 4, frame);
      frame = frame.copy();
      frame.send_at = start + ((i < 4) ? 88 : 108);
      send(i % 4, frame);
      drain();
    end

    // Nine tags in one set 40 cycles apart, then copies that follow the eviction order
    begin
      Frame tags  [9];
      int   order [5] = '{0, 2, 1, 8, 2};
      for (int i = 0; i < 9; i++) begin
        tags[i] = new_frame(80, 0, 3, 6, 200);
        tags[i].send_at = cycle + 2 + 40 * i;
        send(3, tags[i]);
      end
      drain();
      for (int i = 0; i < 5; i++) begin
        frame = tags[order[i]].copy();
        frame.send_at = cycle + 40;
        send(3, frame);
        drain();
      end
    end

    // Window 0 keeps every copy
    for (int i = 0; i < 4; i++) begin
      frame = new_frame(70, 0, 5, 7, 30 + i);
      send(5, frame);
      send(5, frame.copy());
      drain();
    end

    // One-cycle tick and a window of 100 ticks, copies 95 and 104 ticks after the first
    reg_write(SPINE_UNIT, REG_TICK_DIV, 0);
    write_all_slices(REG_WINDOW, 100);
    wait_cycles(1100);
    for (int i = 0; i < 4; i++) begin
      frame = new_frame(100, 0, 1, 1, 40 + i);
      start = cycle + 2;
      frame.send_at = start;
      send(1, frame);
      frame = frame.copy();
      frame.send_at = start + ((i % 2 == 0) ? 95 : 104);
      send(1, frame);
      drain();
    end

    // Spine time against the bench's own count
    reg_read(SPINE_UNIT, REG_TIME_NOW, value, status);
    read_cycle = cycle;
    offset     = longint'(16'(value[15:0] - 16'(model_now)));
    wait_cycles(500);
    reg_read(SPINE_UNIT, REG_TIME_NOW, value, status);
    drift = longint'($signed(16'(value[15:0] - 16'(model_now) - 16'(offset))));
    if (status != STATUS_OK || drift > 60 || drift < -60) begin
      fail($sformatf("TIME_NOW moved %0d ticks away from the bench's count in %0d cycles", drift, cycle - read_cycle));
    end
    offset = longint'($signed(16'(value[15:0] - 16'(model_now))));

    // Frame A alone in its set, then one lookup every two cycles into the other sets of its shard
    lock_frame = new_frame(64, 0, 0, LOCK_SHARD, LOCK_SET);
    send(0, lock_frame);

    // A frame alone in a set of every other shard, whose sweep runs without load
    for (int shard = 0; shard < PORTS; shard++) begin
      if (shard != LOCK_SHARD) begin
        alone[shard] = new_frame(64, 0, (shard == 0) ? 1 : shard, shard, 150 + shard);
        send((shard == 0) ? 1 : shard, alone[shard]);
      end
    end
    pairs_sent    = 1'b0;
    crossing_sent = 1'b0;
    for (int j = 0; j < LOCK_FRAMES; j++) begin
      int set;
      set = j % 255;
      if (set >= LOCK_SET) begin
        set++;
      end
      send(0, new_frame(64, 0, 0, LOCK_SHARD, set));
      if (j % 50 == 49) begin
        while (send_q[0].size() > 400) begin
          @(posedge clk);
        end
      end

      // Pairs across the wrap of the 16-bit tick count, one port each
      if (!pairs_sent && model_now + offset >= 65536 - 180) begin
        pairs_sent = 1'b1;
        start      = cycle + 2;
        $display("wrap pairs start about %0d ticks before the tick count wraps", 65536 - (model_now + offset + 2));
        for (int p = 1; p < PORTS; p++) begin
          frame = new_frame(64, 0, p, (p == LOCK_SHARD) ? 0 : p, 60 + p);
          frame.send_at = start + 20 * (p - 1);
          send(p, frame);
          frame = frame.copy();
          frame.send_at = start + 20 * (p - 1) + ((p % 2 == 1) ? 95 : 104);
          send(p, frame);
        end
      end

      // A full set in shard 0 across the point where bits 14:0 of the tick count wrap
      if (!crossing_sent) begin
        longint ticks_left;
        ticks_left = 32768 - ((model_now + offset) % 65536 + 65536) % 65536;
        if (ticks_left > 120 && ticks_left <= 600) begin
          crossing_sent = 1'b1;
          $display("bits 14:0 of the tick count wrap in about %0d ticks, full sets of shard 0 sent around it", ticks_left);
          crossing_fill(cycle + ticks_left);
        end
      end
    end
    if (!pairs_sent) begin
      fail("bench: the tick count did not reach its wrap during the lockout stream");
    end
    if (!crossing_sent) begin
      fail("bench: the tick count did not pass 32,768 during the lockout stream");
    end

    // The copy of A more than 65,536 ticks later must be kept
    while (!lock_frame.looked_up) begin
      @(posedge clk);
    end
    frame = lock_frame.copy();
    frame.send_at = lock_frame.hashed_cycle + 65536 + 40;
    send(0, frame);
    while (!frame.looked_up) begin
      @(posedge clk);
    end
    if (frame.hashed_cycle - lock_frame.hashed_cycle >= 65536 + 100 - 8) begin
      fail($sformatf("bench: copy of A came %0d cycles after A, too late to test the lockout",
                     frame.hashed_cycle - lock_frame.hashed_cycle));
    end

    // Likewise in the other shards
    for (int shard = 0; shard < PORTS; shard++) begin
      if (shard != LOCK_SHARD) begin
        again[shard] = alone[shard].copy();
        again[shard].send_at = alone[shard].hashed_cycle + 65536 + 40;
        send((shard == 0) ? 1 : shard, again[shard]);
      end
    end
    drain();
    for (int shard = 0; shard < PORTS; shard++) begin
      if (shard != LOCK_SHARD && again[shard].hashed_cycle - alone[shard].hashed_cycle >= 65536 + 100 - 8) begin
        fail($sformatf("bench: copy of the frame alone in shard %0d came %0d cycles after it",
                       shard, again[shard].hashed_cycle - alone[shard].hashed_cycle));
      end
    end
    check_counters();
  endtask

  // New 64-byte frames back to back into an empty slice whose tx_ready is
  // held low. A frame gives up its number on entering the tx queue, so at
  // least 30 go in before rx_ready falls, and none after until tx_ready rises.
  task automatic frame_number_limit(int port);
    localparam int OFFERED      = 40;
    localparam int ACCEPTED_MIN = 30;
    localparam int HOLD         = 300;
    Frame   offered [$];
    longint taken   [$];
    longint first_offer;
    longint fallen;
    int     run;

    tx_stall_from[port] = cycle;
    tx_stall_end[port]  = cycle + HOLD;
    for (int n = 0; n < OFFERED; n++) begin
      offered.push_back(new_frame(64, 0, port));
    end
    offered[0].send_at = tx_stall_from[port] + 4;
    foreach (offered[n]) begin
      send(port, offered[n]);
    end
    drain();

    // Edges are read from the cycles the clock process stamps on each taken
    // beat, not sampled here, so that none is lost to process order within a
    // time step. The first beat is offered from the edge after its send_at.
    foreach (offered[n]) begin
      taken.push_back(offered[n].sop_cycle);
      taken.push_back(offered[n].eop_cycle);
    end
    first_offer = offered[0].send_at + 1;
    run = 0;
    while (run < taken.size() && taken[run] == first_offer + run) begin
      run++;
    end
    fallen = first_offer + run;

    if (run == taken.size()) begin
      fail($sformatf("port %0d: all %0d new 64-byte frames taken with tx_ready low, rx_ready never fell",
                     port, OFFERED));
    end else begin
      if (run / 2 < ACCEPTED_MIN) begin
        fail($sformatf("port %0d: rx_ready fell at cycle %0d after %0d new 64-byte frames and %0d beat with tx_ready low, expected at least %0d frames",
                       port, fallen, run / 2, run % 2, ACCEPTED_MIN));
      end
      if (taken[run] > fallen && taken[run] <= tx_stall_end[port]) begin
        fail($sformatf("port %0d: beat taken at cycle %0d, after rx_ready fell at cycle %0d, with tx_ready low until cycle %0d",
                       port, taken[run], fallen, tx_stall_end[port]));
      end
    end
  endtask

  // Random back-pressure on every port and on the ring
  task automatic test_backpressure();
    Frame history [$];
    watchdog_cycles = cycle + 60000;

    for (int k = 0; k < PORTS; k++) begin
      reg_post(k, REG_MASK + 4 * 1, (32'd1 << 22) | (32'd1 << 24) | (32'd1 << 25));
      reg_post(k, REG_SLICE_LEN + 2, $urandom_range(1, 200));
      reg_post(k, REG_SLICE_LEN + 5, $urandom_range(1, 64));
    end
    reg_flush();

    tx_ready_random   = 1'b1;
    rx_gaps           = 1'b1;
    ring_out_random   = 1'b1;
    ring_pass_percent = 30;
    tx_stall_chance   = 2;
    tx_stall_min      = 50;
    tx_stall_max      = 300;

    for (int n = 0; n < 60; n++) begin
      for (int k = 0; k < PORTS; k++) begin
        Frame frame;
        int   choice;
        choice = $urandom_range(0, 99);
        if (history.size() > 8 && choice < 25) begin
          frame = history[history.size() - 1 - $urandom_range(0, 7)].copy();
        end else if (history.size() > 200 && choice < 35) begin
          frame = history[$urandom_range(0, 100)].copy();
        end else begin
          frame = new_frame($urandom_range(5, 400), $urandom_range(0, 7), k);
          if (choice > 92) begin
            flip_bit(frame);
          end
        end
        frame.gap = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 8) : 0;
        history.push_back(frame);
        send(k, frame);
      end
    end

    // Register reads while the ring and the ports are busy
    for (int i = 0; i < 30; i++) begin
      reg_check($urandom_range(0, PORTS - 1), (i % 2 == 0) ? REG_WINDOW : REG_SLICE_LEN + 2);
      wait_cycles($urandom_range(0, 100));
    end
    drain(60000);
    tx_ready_random   = 1'b0;
    rx_gaps           = 1'b0;
    ring_out_random   = 1'b0;
    tx_stall_chance   = 0;

    // tx_ready held low from before the frames arrive
    for (int k = 0; k < PORTS; k++) begin
      tx_stall_from[k] = cycle;
      tx_stall_end[k]  = cycle + 400;
      for (int n = 0; n < 3; n++) begin
        send(k, new_frame($urandom_range(5, 200), $urandom_range(0, 7), k));
      end
    end
    drain();

    // Frame numbers run out, one port at a time
    for (int k = 0; k < PORTS; k++) begin
      frame_number_limit(k);
    end
    check_counters();
    ring_pass_percent = 0;
    wait_cycles(200);
    if (ring_passing.size() > 0 || ring_passed == 0) begin
      fail($sformatf("ring pass-through: %0d passed, %0d still inside", ring_passed, ring_passing.size()));
    end
  endtask

  // Contention on one shard, then frames to idle shards
  task automatic test_order();
    watchdog_cycles = cycle + 40000;
    skew_cycles     = 4000;
    for (int round = 0; round < 6; round++) begin
      for (int n = 0; n < 12; n++) begin
        for (int k = 0; k < PORTS; k++) begin
          Frame frame;
          int   shard;
          shard = (n % 4 == 3) ? ((k == 3) ? 7 : k) : 3;
          frame = new_frame($urandom_range(10, 40), 0, k, shard, (round * 12 * PORTS + n * PORTS + k) % 256);
          send(k, frame);
          if (n % 5 == 4) begin
            send(k, frame.copy());
          end
        end
      end
      drain();
    end
    check_counters();
  endtask

  // Configuration away from its reset values, on some registers of every slice
  task automatic configure_random();
    for (int k = 0; k < PORTS; k++) begin
      reg_post(k, REG_WINDOW, $urandom_range(20000, 32767));
      reg_post(k, REG_SLICE_LEN + $urandom_range(0, 7), $urandom_range(1, 16383));
      reg_post(k, REG_MASK + 4 * $urandom_range(0, 7) + $urandom_range(0, HDR_BEATS - 1),
               ($urandom & ~32'(STEER_BYTES'('1))) | 32'h8000_0000);
    end
    reg_post(SPINE_UNIT, REG_TICK_DIV, $urandom_range(500, 2000));
    reg_flush();
  endtask

  task automatic check_registers();
    for (int k = 0; k < PORTS; k++) begin
      reg_check(k, REG_WINDOW);
      reg_check(k, REG_STATUS);
      for (int p = 0; p < 8; p++) begin
        reg_check(k, REG_SLICE_LEN + p);
        for (int w = 0; w < HDR_BEATS; w++) begin
          reg_check(k, REG_MASK + 4 * p + w);
        end
      end
    end
    reg_check(SPINE_UNIT, REG_TICK_DIV);
    check_counters();
  endtask

  // Mixed traffic on every port, copies of recent frames included
  function automatic void traffic(int frames_per_port, int max_length, ref Frame history [$]);
    for (int n = 0; n < frames_per_port; n++) begin
      for (int k = 0; k < PORTS; k++) begin
        Frame frame;
        if (history.size() > 16 && $urandom_range(0, 3) == 0) begin
          frame = history[history.size() - 1 - $urandom_range(0, 15)].copy();
        end else begin
          frame = new_frame($urandom_range(5, max_length), $urandom_range(0, 7), k);
        end
        history.push_back(frame);
        send(k, frame);
      end
    end
  endfunction

  function automatic void clear_queues();
    for (int k = 0; k < PORTS; k++) begin
      send_q[k] = {};
    end
  endfunction

  // Ring access around a core reset: status 1 with data 0, or a completed access.
  // The agent sees the reset at edge 7 after the fall, and its acknowledge
  // needs two ring synchronizer flops and the output register to reach the
  // bench, so a response sooner than that after the fall must have status 0.
  localparam int AGENT_REACH = 6;
  localparam int RING_RETURN = 30;

  task automatic reset_during_access(bit write, int unit, int offset);
    int          address;
    int          token;
    int          follow;
    logic [31:0] written;
    logic [31:0] stored;
    logic [31:0] old_value;
    logic [31:0] reset_value;
    logic [31:0] data;
    logic [1:0]  status;
    logic [1:0]  write_status;
    bit          exact;
    bit          abandoned;
    longint      release_cycle;
    address     = (unit == SPINE_UNIT) ? REG_TICK_DIV : REG_WINDOW;
    reset_value = (unit == SPINE_UNIT) ? 32'd999 : 32'h7FFF;
    written     = $urandom;
    stored      = (unit == SPINE_UNIT) ? (written & 32'hFFFF) : (written & 32'h7FFF);
    old_value   = model_reg_read(unit, address, exact);
    token       = ring_request(write, unit, address, written);
    ring_wait_accept(token);
    repeat (offset) @(posedge clk);
    core_reset_pulse(4);
    release_cycle = cycle;

    // Access in the first ring cycle after the reset ends
    follow = ring_request(1'b0, unit, address, 32'd0);
    ring_wait(token, write_status, data, abandoned);
    if (abandoned) begin
      fail("ring access abandoned by a core reset");
    end else if (write_status == STATUS_RESET && ring_answered[token] - core_fall_cycle < AGENT_REACH + RING_RETURN) begin
      fail($sformatf("status 1 for an access answered %0d cycles after the core reset fell, before the agent could see it",
                     ring_answered[token] - core_fall_cycle));
    end else if (write_status == STATUS_OK && !write && data != old_value && data != reset_value) begin
      fail($sformatf("read across a core reset returned %h, expected %h or %h", data, old_value, reset_value));
    end
    ring_wait(follow, status, data, abandoned);
    if (status == STATUS_RESET && ring_accepted[follow] - release_cycle <= RESET_REACH) begin
      follow = ring_request(1'b0, unit, address, 32'd0);
      ring_wait(follow, status, data, abandoned);
    end

    // A write lands after the reset only if it was answered after the release
    if (status != STATUS_OK) begin
      fail($sformatf("first access after a core reset: status %0d", status));
    end else if (write && write_status == STATUS_OK && ring_answered[token] >= release_cycle && data == stored) begin
      model_reg_write(unit, address, written);
    end else if (data != reset_value) begin
      fail($sformatf("first read of unit %0d after a core reset returned %h, expected %h", unit, data, reset_value));
    end
  endtask

  // Core reset while every port takes a beat in every cycle
  task automatic reset_at_full_rate();
    for (int k = 0; k < PORTS; k++) begin
      for (int n = 0; n < 8; n++) begin
        send(k, new_frame($urandom_range(400, 700), $urandom_range(0, 7), k));
      end
    end
    wait_cycles(80);
    core_reset_pulse(4);

    // Queues are cleared only after edge 6, so that every port still offers a beat there
    wait_cycles(RESET_REACH);
    clear_queues();
    wait_ready();
    if (taken_before_reset != '1) begin
      fail($sformatf("bench: rx ports %b took no beat at clk edge %0d after rst_n fell",
                     ~taken_before_reset, READY_EDGE - 1));
    end
    drain();
  endtask

  task automatic test_core_reset();
    Frame        history [$];
    Frame        earlier  [$];
    int          token;
    int          read_span;
    int          write_span;
    int          continued;
    logic [31:0] data;
    logic [1:0]  status;
    bit          abandoned;
    watchdog_cycles = cycle + 150000;
    ring_timeout    = 2000;

    configure_random();
    token = ring_request(1'b0, 3, REG_WINDOW, 0);
    ring_wait(token, status, data, abandoned);
    read_span = int'(ring_answered[token] - ring_accepted[token]);
    token = ring_request(1'b1, SPINE_UNIT, REG_TICK_DIV, 32'(model_tick_div));
    ring_wait(token, status, data, abandoned);
    write_span = int'(ring_answered[token] - ring_accepted[token]);
    $display("ring read takes %0d cycles, write %0d cycles", read_span, write_span);

    // Mid-traffic, with long frames so that MACs continue after the reset
    ring_pass_percent = 20;
    traffic(60, 600, history);
    wait_cycles($urandom_range(200, 400));
    foreach (history[i]) begin
      if (history[i].looked_up) begin
        earlier.push_back(history[i]);
      end
    end
    core_reset_pulse(4);
    clear_queues();
    continued = 0;
    for (int k = 0; k < PORTS; k++) begin
      if (rx_frame[k] != null && rx_next[k] > 0 && rx_next[k] < rx_frame[k].beats()) begin
        continued++;
      end
    end
    if (continued == 0) begin
      fail("bench: no port was inside a frame at the core reset");
    end
    wait_ready();
    drain(40000);
    check_registers();

    // Copies of frames seen before the reset are new to the cleared table
    for (int i = 0; i < 24 && i < earlier.size(); i++) begin
      send(i % PORTS, earlier[i].copy());
    end
    drain();
    check_counters();
    ring_pass_percent = 0;
    reset_at_full_rate();

    // A core reset in each cycle of a ring read and of a ring write
    for (int offset = 0; offset <= read_span + 2; offset++) begin
      reset_during_access(1'b0, (offset % 2 == 0) ? SPINE_UNIT : offset % PORTS, offset);
    end
    for (int offset = 0; offset <= write_span + 2; offset++) begin
      reset_during_access(1'b1, (offset % 2 == 0) ? SPINE_UNIT : offset % PORTS, offset);
    end
    wait_ready();

    // Accesses inside a long core reset answer with status 1
    ring_pass_percent = 30;
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    wait_cycles(40);
    for (int i = 0; i < 4; i++) begin
      int unit;
      unit  = (i == 3) ? SPINE_UNIT : $urandom_range(0, PORTS - 1);
      token = ring_request(i % 2, unit, REG_WINDOW, 32'h1234);
      ring_wait(token, status, data, abandoned);
      if (status != STATUS_RESET) begin
        fail($sformatf("access to unit %0d inside a core reset: status %0d", unit, status));
      end
    end
    token = ring_request(1'b0, 12, 0, 0);
    ring_wait(token, status, data, abandoned);
    if (status != STATUS_RESET && status != STATUS_NONE) begin
      fail($sformatf("access to unit 12 inside a core reset: status %0d", status));
    end
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_ready();
    ring_pass_percent = 0;

    // Full function afterwards
    history = {};
    traffic(12, 300, history);
    drain();
    check_registers();
  endtask

  // Every address of one slice and of the spine, then units without registers
  task automatic check_register_map(int slice);
    int          token;
    logic [31:0] data;
    logic [1:0]  status;
    bit          abandoned;
    for (int address = 0; address < 64; address++) begin
      reg_post(slice, address, $urandom);
      reg_post(SPINE_UNIT, address, $urandom);
    end
    reg_flush();
    for (int address = 0; address < 64; address++) begin
      reg_check(slice, address);
      reg_check(SPINE_UNIT, address);
    end
    for (int unit = 9; unit < 16; unit++) begin
      token = ring_request(unit % 2, unit, $urandom_range(0, 63), $urandom);
      ring_wait(token, status, data, abandoned);
      if (abandoned || status != STATUS_NONE) begin
        fail($sformatf("access to unit %0d: status %0d abandoned %0d", unit, status, abandoned));
      end
    end

    // Masks back to zero so that steering works again
    for (int p = 0; p < 8; p++) begin
      for (int w = 0; w < HDR_BEATS; w++) begin
        reg_post(slice, REG_MASK + 4 * p + w, 32'd0);
      end
    end
    reg_post(SPINE_UNIT, REG_TICK_DIV, 999);
    reg_flush();
  endtask

  // Ring resets at four phases of ring_clk while a passing flit arrives in
  // every ring cycle
  task automatic ring_reset_under_flits();
    ring_pass_percent = 100;
    for (int trial = 0; trial < 4; trial++) begin
      wait_cycles(100);
      @(posedge ring_clk);
      #(1.0 + 2.0 * trial);
      ring_reset_pulse();
      if (!ring_taken_before) begin
        fail($sformatf("bench: no flit taken at ring_clk edge %0d after ring_rst_n fell", RING_EDGE - 1));
      end
    end
    wait_cycles(100);
  endtask

  // Ring reset alone in each cycle of a ring access, traffic running
  task automatic test_ring_reset();
    Frame        history [$];
    int          token;
    int          follow;
    int          span;
    int          unit;
    int          address;
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] old_value;
    logic [1:0]  status;
    bit          abandoned;
    bit          exact;
    watchdog_cycles = cycle + 150000;

    token = ring_request(1'b1, 2, REG_WINDOW, 32'h5555);
    ring_wait(token, status, data, abandoned);
    model_reg_write(2, REG_WINDOW, 32'h5555);
    span = int'(ring_answered[token] - ring_accepted[token]);
    $display("ring write takes %0d cycles", span);
    ring_reset_under_flits();
    ring_pass_percent = 15;

    for (int offset = 0; offset <= span + 4; offset++) begin
      bit write;
      if (offset % 4 == 0) begin
        traffic(4, 300, history);
      end
      write     = offset % 2;
      unit      = (offset % 3 == 0) ? SPINE_UNIT : offset % PORTS;
      address   = (unit == SPINE_UNIT) ? REG_TICK_DIV : REG_WINDOW;
      written   = (unit == SPINE_UNIT) ? 32'(800 + offset) : 32'(20000 + offset);
      old_value = model_reg_read(unit, address, exact);
      token     = ring_request(write, unit, address, written);
      ring_wait_accept(token);
      repeat (offset) @(posedge clk);
      #(0.2 * period_ns);
      ring_reset_pulse();
      follow = ring_request(1'b0, unit, address, 32'd0);
      ring_wait(token, status, data, abandoned);
      if (!abandoned && status != STATUS_OK) begin
        fail($sformatf("access cut by a ring reset answered with status %0d", status));
      end
      if (!abandoned && status == STATUS_OK && write) begin
        model_reg_write(unit, address, written);
      end
      ring_wait(follow, status, data, abandoned);
      if (abandoned || status != STATUS_OK) begin
        fail($sformatf("first access after a ring reset: status %0d abandoned %0d", status, abandoned));
      end else if (write && data == written) begin
        model_reg_write(unit, address, written);
      end else if (data != old_value) begin
        fail($sformatf("read after a ring reset returned %h, expected %h", data, old_value));
      end
    end
    ring_pass_percent = 0;
    drain();
    check_registers();
    check_register_map($urandom_range(0, PORTS - 1));
  endtask

  // Both resets together from a random state
  task automatic test_resets();
    Frame history [$];
    watchdog_cycles = cycle + 150000;
    for (int round = 0; round < 3; round++) begin
      real phase;
      configure_random();
      tx_ready_random   = 1'b1;
      ring_out_random   = 1'b1;
      ring_pass_percent = 25;
      traffic(12, 500, history);
      for (int i = 0; i < 4; i++) begin
        void'(ring_request(1'b0, $urandom_range(0, 15), $urandom_range(0, 63), 0));
      end
      wait_cycles($urandom_range(50, 900));
      phase = real'($urandom_range(0, 999)) / 1000.0 * period_ns;
      #(phase);
      rst_n      = 1'b0;
      ring_rst_n = 1'b0;
      #(4.0 * period_ns);
      rst_n = 1'b1;
      #(40.0 - 4.0 * period_ns);
      ring_rst_n = 1'b1;
      tx_ready_random   = 1'b0;
      ring_out_random   = 1'b0;
      ring_pass_percent = 0;
      clear_queues();
      wait_ready();
      wait_cycles(100);
      check_registers();
      traffic(10, 300, history);
      drain();
      check_counters();
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic self_check();
    byte_t       text [$];
    byte_t       window [HDR_BYTES];
    logic [63:0] crc;
    logic [57:0] fast;
    Frame        frame;

    crc32_init();
    digest_init();
    if (!steer_init()) begin
      fail("bench: steering bits do not reach every shard and set");
    end

    // Published check values of "123456789"
    text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (~crc32_register(text, 9) != 32'hCBF4_3926) begin
      fail("bench: CRC-32 check value");
    end
    for (int i = 9; i < 13; i++) begin
      text.push_back(literal_frame[i]);
    end
    if (crc32_register(text, 13) != CRC32_RESIDUE) begin
      fail("bench: CRC-32 residue of the known-good frame");
    end

    // CRC-64/XZ uses the same reflected polynomial with all-ones start and final XOR
    crc = 64'hFFFF_FFFF_FFFF_FFFF;
    for (int i = 0; i < 9; i++) begin
      crc = crc64_serial(crc, text[i]);
    end
    if (~crc != 64'h995D_C9BB_DF19_39FA) begin
      fail("bench: CRC-64 check value");
    end

    // Table digest against the serial one
    for (int trial = 0; trial < 4; trial++) begin
      frame = new();
      repeat (HDR_BYTES + 4) frame.bytes.push_back(byte_t'($urandom));
      for (int i = 0; i < HDR_BYTES; i++) begin
        window[i] = frame.bytes[i];
      end
      fast = frame_digest(frame, 0);
      if (fast != digest_serial(window)) begin
        fail("bench: table digest differs from the serial CRC-64");
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int k = 0; k < PORTS; k++) begin
      rx_frame[k]      = null;
      tx_partial[k]    = null;
      tx_stall_from[k] = 0;
      tx_stall_end[k]  = 0;
      tx_ready_seen[k] = 0;
      rx_beats[k]      = 0;
      frames_kept[k]   = 0;
      frames_dup[k]    = 0;
    end
    model_reset();
    self_check();
    power_up();

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "one_shard":    test_one_shard();
      "masked":       test_masked();
      "slicing":      test_slicing();
      "ageing":       test_ageing();
      "backpressure": test_backpressure();
      "order":        test_order();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "resets":       test_resets();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    groups_close(1'b1);
    if (ring_outstanding.size() > 0 || ring_send_q.size() > 0) begin
      fail("ring requests still open at the end");
    end
    for (int k = 0; k < PORTS; k++) begin
      $display("port %0d: %0d kept, %0d duplicates, %0d beats accepted", k, frames_kept[k], frames_dup[k], rx_beats[k]);
    end
    $display("ring responses: %0d ok, %0d core in reset, %0d no such unit; %0d abandoned, %0d flits passed",
             status_count[0], status_count[1], status_count[2], abandoned_count, ring_passed);
    $display("%s: %0d cycles", test_name, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  end

endmodule
