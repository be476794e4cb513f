// ============================================================================
// slice_tb.sv  Slice smoke test with a looped-back spine
// ============================================================================

module slice_tb;
  import ddp_pkg::*;

  localparam int FRAMES_TO_RUN = 600;
  localparam int LAST_BEAT     = (HDR_BYTES + 3) / 32;

  logic                          clk = 1'b0;
  logic                          srst_n;
  logic                          rx_valid;
  logic                          rx_ready;
  logic [255:0]                  rx_data;
  logic [5:0]                    rx_bytes;
  logic                          rx_sop;
  logic                          rx_eop;
  logic                          rx_err;
  logic [2:0]                    rx_prof;
  logic                          tx_valid;
  logic                          tx_ready;
  logic [255:0]                  tx_data;
  logic [5:0]                    tx_bytes;
  logic                          tx_sop;
  logic                          tx_eop;
  logic                          tx_err;
  logic                          st_valid;
  logic                          st_dup;
  logic                          lq_valid;
  logic                          lq_ready;
  logic [LQ_BITS-1:0]            lq_data;
  logic                          lk_valid;
  logic [LK_BITS-1:0]            lk_data;
  logic                          lk_credit;
  logic                          vd_valid;
  logic [VD_BITS-1:0]            vd_data;
  logic [NUM_SLICES-1:0]         vr_valid;
  logic [NUM_SLICES*VR_LANE-1:0] vr_data;
  logic                          cfg_valid;
  logic                          cfg_write;
  logic [5:0]                    cfg_addr;
  logic [31:0]                   cfg_wdata;
  logic [31:0]                   cfg_rdata;
  logic                          cfg_ack;
  logic                          ts_tick;
  logic [15:0]                   scan_out;

  always #1 clk = ~clk;

  ddp_slice u_dut (
    .clk       (clk),
    .srst_n    (srst_n),
    .rx_valid  (rx_valid),
    .rx_ready  (rx_ready),
    .rx_data   (rx_data),
    .rx_bytes  (rx_bytes),
    .rx_sop    (rx_sop),
    .rx_eop    (rx_eop),
    .rx_err    (rx_err),
    .rx_prof   (rx_prof),
    .tx_valid  (tx_valid),
    .tx_ready  (tx_ready),
    .tx_data   (tx_data),
    .tx_bytes  (tx_bytes),
    .tx_sop    (tx_sop),
    .tx_eop    (tx_eop),
    .tx_err    (tx_err),
    .st_valid  (st_valid),
    .st_dup    (st_dup),
    .lq_valid  (lq_valid),
    .lq_ready  (lq_ready),
    .lq_data   (lq_data),
    .lk_valid  (lk_valid),
    .lk_data   (lk_data),
    .lk_credit (lk_credit),
    .vd_valid  (vd_valid),
    .vd_data   (vd_data),
    .vr_valid  (vr_valid),
    .vr_data   (vr_data),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .cfg_ack   (cfg_ack),
    .ts_tick   (ts_tick),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  int cycle;
  int errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors < 20) begin
      $display("slice_tb: cycle %0d: %s", cycle, message);
    end
  endfunction

  // ==========================================================================
  // Spine stand-in
  // ==========================================================================

  logic [LQ_BITS-1:0] source_queue [$];
  logic [2:0]         shard_of [FRAMES];
  int                 credits;

  always @(posedge clk) begin
    if (!srst_n) begin
      source_queue.delete();
      credits  <= 4;
      lq_ready <= 1'b0;
      lk_valid <= 1'b0;
      vr_valid <= '0;
    end else begin
      int next_credits;
      next_credits = credits + int'(lk_credit);
      if (lk_valid) begin
        void'(source_queue.pop_front());
      end
      if (lq_valid) begin
        source_queue.push_back(lq_data);
        shard_of[lq_data[FRAME_BITS-1:0]] = lq_data[LQ_BITS-1 -: 3];
        if (source_queue.size() > 2) begin
          fail("spine source queue overflow");
        end
      end
      lq_ready <= source_queue.size() == 0;
      lk_valid <= 1'b0;
      if (source_queue.size() > 0 && next_credits > 0) begin
        lk_valid     <= 1'b1;
        lk_data      <= {3'd0, source_queue[0][LQ_BITS-4:0]};
        next_credits = next_credits - 1;
      end
      credits  <= next_credits;
      vr_valid <= '0;
      if (vd_valid) begin
        logic [2:0] lane;
        lane                        = shard_of[vd_data[FRAME_BITS:1]];
        vr_valid[lane]             <= 1'b1;
        vr_data[VR_LANE*lane +: 6] <= vd_data[FRAME_BITS:0];
        if (vd_data[VD_BITS-1 -: 3] != 3'd0) begin
          fail("verdict for another source");
        end
      end
    end
  end

  // ==========================================================================
  // Configuration access
  // ==========================================================================

  task automatic access(input logic write, input logic [5:0] address, input logic [31:0] value,
                        output logic [31:0] result);
    int wait_cycles;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = value;
    @(negedge clk);
    cfg_valid   = 1'b0;
    wait_cycles = 1;
    while (!cfg_ack) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (wait_cycles != 2) begin
      fail($sformatf("cfg_ack after %0d cycles", wait_cycles));
    end
    result = cfg_rdata;
  endtask

  // ==========================================================================
  // Reference
  // ==========================================================================

  typedef struct {
    int          length;
    int          profile;
    logic        bad;
    logic        dup;
    logic [7:0]  bytes [];
  } frame_t;

  frame_t      frames [FRAMES_TO_RUN];
  logic [31:0] masks [8][4];
  int          slice_lengths [8];
  logic        seen [string];
  int          expected_dups;
  int          expected_bads;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int s = 0; s < 8; s++) begin
      next = next[0] ? ((next >> 1) ^ CRC32_POLY) : (next >> 1);
    end
    return next;
  endfunction

  function automatic string window_key(input frame_t frame);
    string key;
    key = "";
    for (int j = 0; j < HDR_BYTES; j++) begin
      logic [7:0] value;
      value = (j < frame.length - 4) ? frame.bytes[j] : 8'd0;
      if (masks[frame.profile][j / 32][j % 32]) begin
        value = 8'd0;
      end
      key = {key, $sformatf("%02x", value)};
    end
    return key;
  endfunction

  function automatic void append_fcs(ref frame_t frame);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int j = 0; j < frame.length - 4; j++) begin
      crc = crc32_byte(crc, frame.bytes[j]);
    end
    crc = ~crc;
    for (int j = 0; j < 4; j++) begin
      frame.bytes[frame.length - 4 + j] = crc[8*j +: 8];
    end
  endfunction

  // +length=N sends N-byte frames back to back with tx_ready held high.
  int fixed_length;

  function automatic int pick_length();
    int choice;
    if (fixed_length != 0) begin
      return fixed_length;
    end
    choice = $urandom % 10;
    if (choice < 3) begin
      return 65;
    end else if (choice < 8) begin
      return 5 + $urandom % 136;
    end
    return 140 + $urandom % 700;
  endfunction

  task automatic build_frames();
    for (int n = 0; n < FRAMES_TO_RUN; n++) begin
      frame_t frame;
      if (n > 0 && $urandom % 3 == 0 && fixed_length == 0) begin
        frame_t original;
        original      = frames[$urandom % n];
        frame.length  = original.length;
        frame.profile = original.profile;
        frame.bytes   = new[frame.length];
        for (int j = 0; j < frame.length; j++) begin
          frame.bytes[j] = original.bytes[j];
          if (j < HDR_BYTES && masks[frame.profile][j / 32][j % 32]) begin
            frame.bytes[j] = 8'($urandom);
          end
        end
      end else begin
        frame.length  = pick_length();
        frame.profile = $urandom % 8;
        frame.bytes   = new[frame.length];
        for (int j = 0; j < frame.length; j++) begin
          frame.bytes[j] = 8'($urandom);
        end
      end
      append_fcs(frame);
      frame.bad = 1'b0;
      frame.dup = 1'b0;
      if ($urandom % 10 == 0 && fixed_length == 0) begin
        int position;
        position              = $urandom % frame.length;
        frame.bytes[position] = frame.bytes[position] ^ (8'd1 << ($urandom % 8));
        frame.bad             = 1'b1;
      end
      frames[n] = frame;
    end
    mark_duplicates(0);
  endtask

  // A core reset clears the table, so copies of earlier frames are kept.
  int first_frame;

  function automatic void mark_duplicates(input int base);
    seen.delete();
    expected_dups = 0;
    expected_bads = 0;
    first_frame   = base;
    for (int n = base; n < FRAMES_TO_RUN; n++) begin
      frames[n].dup = seen.exists(window_key(frames[n]));
      seen[window_key(frames[n])] = 1'b1;
      if (frames[n].dup) begin
        expected_dups++;
      end else if (frames[n].bad || frames[n].profile == 7) begin
        expected_bads++;
      end
    end
  endfunction

  // ==========================================================================
  // rx driver
  // ==========================================================================

  // Profile 7 frames arrive with rx_err, so they are bad whatever their FCS.
  int          send_frame;
  int          send_beat;
  logic        accepted;
  logic        sending;
  int          last_hashed_cycle [FRAMES_TO_RUN];

  always @(posedge clk) begin
    accepted <= rx_valid && rx_ready;
    if (rx_valid && rx_ready && (send_beat == LAST_BEAT || rx_eop) && send_beat <= LAST_BEAT) begin
      last_hashed_cycle[send_frame] = cycle;
    end
  end

  always @(negedge clk) begin
    if (sending && (!rx_valid || accepted)) begin
      if (rx_valid) begin
        if (rx_eop) begin
          send_frame++;
          send_beat = 0;
        end else begin
          send_beat++;
        end
      end
      rx_valid = 1'b0;
      if (send_frame < FRAMES_TO_RUN && (fixed_length != 0 || $urandom % 8 != 0)) begin
        frame_t frame;
        int     beats;
        frame    = frames[send_frame];
        beats    = (frame.length + 31) / 32;
        rx_valid = 1'b1;
        rx_sop   = (send_beat == 0);
        rx_eop   = (send_beat == beats - 1);
        rx_bytes = rx_eop ? 6'(frame.length - 32 * send_beat) : 6'd32;
        rx_err   = rx_eop && frame.profile == 7;
        rx_prof  = 3'(frame.profile);
        for (int i = 0; i < 32; i++) begin
          rx_data[8*i +: 8] = (32 * send_beat + i < frame.length) ? frame.bytes[32 * send_beat + i] : 8'($urandom);
        end
      end
    end
  end

  // ==========================================================================
  // st and tx monitors
  // ==========================================================================

  int report_frame;
  int largest_latency;
  int smallest_latency;

  always @(posedge clk) begin
    if (st_valid && !quiet) begin
      int latency;
      if (report_frame >= FRAMES_TO_RUN) begin
        fail("report beyond the last frame");
      end else begin
        if (st_dup !== frames[report_frame].dup) begin
          fail($sformatf("frame %0d reported dup %b expected %b", report_frame, st_dup, frames[report_frame].dup));
        end
        latency = cycle - last_hashed_cycle[report_frame];
        if (latency > largest_latency) begin
          largest_latency = latency;
        end
        if (latency < smallest_latency) begin
          smallest_latency = latency;
        end
      end
      report_frame++;
    end
  end

  int         tx_frame;
  int         tx_received;
  logic [7:0] tx_bytes_seen [$];

  function automatic void check_tx_frame();
    frame_t      frame;
    int          sent;
    logic [31:0] crc;
    while (tx_frame < FRAMES_TO_RUN && frames[tx_frame].dup) begin
      tx_frame++;
    end
    if (tx_frame >= FRAMES_TO_RUN) begin
      fail("tx frame beyond the last frame");
      return;
    end
    frame = frames[tx_frame];
    sent  = frame.length - 4;
    if (slice_lengths[frame.profile] != 0 && slice_lengths[frame.profile] < sent) begin
      sent = slice_lengths[frame.profile];
    end
    crc = 32'hFFFF_FFFF;
    for (int j = 0; j < sent; j++) begin
      crc = crc32_byte(crc, frame.bytes[j]);
    end
    if (!(frame.bad || frame.profile == 7)) begin
      crc = ~crc;
    end
    if (tx_bytes_seen.size() != sent + 4) begin
      fail($sformatf("frame %0d sent %0d bytes expected %0d", tx_frame, tx_bytes_seen.size(), sent + 4));
    end else begin
      for (int j = 0; j < sent; j++) begin
        if (tx_bytes_seen[j] !== frame.bytes[j]) begin
          fail($sformatf("frame %0d byte %0d is %h expected %h", tx_frame, j, tx_bytes_seen[j], frame.bytes[j]));
          break;
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (tx_bytes_seen[sent + j] !== crc[8*j +: 8]) begin
          fail($sformatf("frame %0d FCS byte %0d is %h expected %h", tx_frame, j, tx_bytes_seen[sent + j], crc[8*j +: 8]));
          break;
        end
      end
    end
    tx_frame++;
    tx_received++;
  endfunction

  always @(posedge clk) begin
    if (!quiet && tx_valid && tx_ready) begin
      if (tx_sop != (tx_bytes_seen.size() == 0)) begin
        fail("tx sop out of place");
      end
      if (!tx_eop && tx_bytes != 6'd32) begin
        fail("short tx beat before eop");
      end
      for (int i = 0; i < 32; i++) begin
        if (i < tx_bytes) begin
          tx_bytes_seen.push_back(tx_data[8*i +: 8]);
        end else if (tx_data[8*i +: 8] != 8'd0) begin
          fail("nonzero byte beyond tx_bytes");
        end
      end
      if (tx_eop) begin
        int index;
        index = tx_frame;
        while (index < FRAMES_TO_RUN && frames[index].dup) begin
          index++;
        end
        if (index < FRAMES_TO_RUN && tx_err !== (frames[index].bad || frames[index].profile == 7)) begin
          fail($sformatf("frame %0d tx_err %b", index, tx_err));
        end
        check_tx_frame();
        tx_bytes_seen.delete();
      end
    end
  end

  always @(negedge clk) begin
    tx_ready = (fixed_length != 0 || $urandom % 4 != 0);
  end

  int first_accept;
  int last_accept;
  int beats_accepted;

  // +reset_at=N pulses srst_n for four cycles after N accepted beats, in
  // the middle of a frame. The rest of that frame is still sent, without
  // sop, and must be dropped. Checking starts again with the first frame
  // whose sop is taken after the reset. Masks and slice lengths return to
  // zero.
  int   reset_at;
  logic quiet;

  initial begin
    quiet = 1'b1;
    wait (beats_accepted > 0);
    quiet = 1'b0;
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      wait (beats_accepted >= reset_at && rx_valid && !rx_sop && !rx_eop);
      @(negedge clk);
      quiet  = 1'b1;
      srst_n = 1'b0;
      for (int p = 0; p < 8; p++) begin
        slice_lengths[p] = 0;
        for (int w = 0; w < 4; w++) begin
          masks[p][w] = '0;
        end
      end
      repeat (4) @(negedge clk);
      srst_n = 1'b1;
      wait (rx_valid && rx_ready && rx_sop);
      mark_duplicates(send_frame);
      report_frame = first_frame;
      tx_frame     = first_frame;
      tx_bytes_seen.delete();
      tx_received  = 0;
      quiet        = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rx_valid && rx_ready) begin
      if (beats_accepted == 0) begin
        first_accept = cycle;
      end
      last_accept = cycle;
      beats_accepted++;
    end
  end

  // ==========================================================================
  // Outputs while in reset and during the table clear
  // ==========================================================================

  // srst_n is registered, so outputs fall at the second edge after it. The
  // table clear ends when rx_ready rises.
  int   reset_edges;
  logic clearing;

  always @(posedge clk) begin
    if (!srst_n) begin
      reset_edges <= reset_edges + 1;
      clearing    <= 1'b1;
    end else begin
      reset_edges <= 0;
      if (rx_ready) begin
        clearing <= 1'b0;
      end
    end
    if ((!srst_n && reset_edges >= 2) || (srst_n && clearing)) begin
      if ((rx_ready && !srst_n) || tx_valid || st_valid || lq_valid || lk_credit || vd_valid) begin
        fail("output active in reset or table clear");
      end
      if (!srst_n && cfg_ack) begin
        fail("cfg_ack in reset");
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] result;
    int          tick_count;
    cycle         = 0;
    reset_edges   = 0;
    clearing      = 1'b1;
    errors        = 0;
    send_frame    = 0;
    send_beat     = 0;
    sending       = 1'b0;
    rx_valid      = 1'b0;
    rx_sop        = 1'b0;
    rx_eop        = 1'b0;
    cfg_valid     = 1'b0;
    ts_tick       = 1'b0;
    srst_n        = 1'b0;
    report_frame  = 0;
    tx_frame      = 0;
    tx_received   = 0;
    expected_dups = 0;
    expected_bads = 0;
    beats_accepted   = 0;
    fixed_length     = 0;
    void'($value$plusargs("length=%d", fixed_length));
    largest_latency  = 0;
    smallest_latency = 1000;
    repeat (6) @(negedge clk);
    srst_n = 1'b1;

    // configuration
    for (int p = 0; p < 8; p++) begin
      for (int w = 0; w < 4; w++) begin
        masks[p][w] = (p == 0) ? 32'd0 : ($urandom & $urandom & $urandom);
        access(1'b1, 6'(16 + 4 * p + w), masks[p][w], result);
        if (32 * w >= HDR_BYTES) begin
          masks[p][w] = 32'd0;
        end else if (32 * w + 32 > HDR_BYTES) begin
          masks[p][w] = masks[p][w] & ((32'd1 << (HDR_BYTES - 32 * w)) - 32'd1);
        end
      end
      slice_lengths[p] = (p % 3 == 0) ? 0 : 1 + $urandom % 300;
      access(1'b1, 6'(8 + p), slice_lengths[p], result);
    end
    for (int p = 0; p < 8; p++) begin
      access(1'b0, 6'(8 + p), 0, result);
      if (result != slice_lengths[p]) begin
        fail($sformatf("SLICE_LEN[%0d] reads %0d", p, result));
      end
      access(1'b0, 6'(16 + 4 * p + 1), 0, result);
      if (result != masks[p][1]) begin
        fail($sformatf("MASK[%0d][1] reads %h", p, result));
      end
    end
    access(1'b0, 6'h00, 0, result);
    if (result != 32'h7FFF) begin
      fail($sformatf("WINDOW reads %h", result));
    end

    do begin
      access(1'b0, 6'h01, 0, result);
    end while (result[0] != 1'b1);

    build_frames();
    sending = 1'b1;

    tick_count = 0;
    while ((tx_received + expected_dups < FRAMES_TO_RUN - first_frame || report_frame < FRAMES_TO_RUN) && cycle < 200000) begin
      @(negedge clk);
      tick_count++;
      ts_tick = (tick_count % 50 == 0);
    end
    ts_tick = 1'b0;
    repeat (20) @(negedge clk);

    access(1'b0, 6'h02, 0, result);
    if (result != FRAMES_TO_RUN - first_frame) begin
      fail($sformatf("RX_FRAMES reads %0d", result));
    end
    access(1'b0, 6'h03, 0, result);
    if (result != expected_dups) begin
      fail($sformatf("DUP_FRAMES reads %0d expected %0d", result, expected_dups));
    end
    access(1'b0, 6'h04, 0, result);
    if (result != expected_bads) begin
      fail($sformatf("BAD_FRAMES reads %0d expected %0d", result, expected_bads));
    end
    if (report_frame != FRAMES_TO_RUN || tx_received + expected_dups != FRAMES_TO_RUN - first_frame) begin
      fail($sformatf("%0d reports, %0d tx frames, %0d dups for %0d frames", report_frame, tx_received, expected_dups, FRAMES_TO_RUN));
    end

    $display("slice_tb: %0d frames, %0d duplicates, %0d bad, verdict latency %0d to %0d cycles, %0d cycles",
             FRAMES_TO_RUN, expected_dups, expected_bads, smallest_latency, largest_latency, cycle);
    $display("slice_tb: %0d beats accepted in %0d cycles (%0.3f per cycle)", beats_accepted,
             last_accept - first_accept + 1, real'(beats_accepted) / real'(last_accept - first_accept + 1));
    if (errors == 0) begin
      $display("slice_tb: PASS");
    end else begin
      $display("slice_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
