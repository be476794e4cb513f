// ============================================================================
// ddp_slice.sv  Slice top with ingress, table shard and egress
// ============================================================================

module ddp_slice
  import ddp_pkg::*;
(
  input  logic                          clk,
  input  logic                          srst_n,
  input  logic                          rx_valid,
  output logic                          rx_ready,
  input  logic [255:0]                  rx_data,
  input  logic [5:0]                    rx_bytes,
  input  logic                          rx_sop,
  input  logic                          rx_eop,
  input  logic                          rx_err,
  input  logic [2:0]                    rx_prof,
  output logic                          tx_valid,
  input  logic                          tx_ready,
  output logic [255:0]                  tx_data,
  output logic [5:0]                    tx_bytes,
  output logic                          tx_sop,
  output logic                          tx_eop,
  output logic                          tx_err,
  output logic                          st_valid,
  output logic                          st_dup,
  output logic                          lq_valid,
  input  logic                          lq_ready,
  output logic [LQ_BITS-1:0]            lq_data,
  input  logic                          lk_valid,
  input  logic [LK_BITS-1:0]            lk_data,
  output logic                          lk_credit,
  output logic                          vd_valid,
  output logic [VD_BITS-1:0]            vd_data,
  input  logic [NUM_SLICES-1:0]         vr_valid,
  input  logic [NUM_SLICES*VR_LANE-1:0] vr_data,
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [5:0]                    cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic [31:0]                   cfg_rdata,
  output logic                          cfg_ack,
  input  logic                          ts_tick,
  input  logic                          scan_en,
  input  logic [15:0]                   scan_in,
  output logic [15:0]                   scan_out
);

  // The flow stitches the scan chains.
  assign scan_out = '0;

  // ==========================================================================
  // Port registers on the spine side
  // ==========================================================================

  logic                          reset;
  logic                          lq_ready_q;
  logic                          lk_valid_q;
  logic [LK_BITS-1:0]            lk_data_q;
  logic [NUM_SLICES-1:0]         vr_valid_q;
  logic [NUM_SLICES*VR_LANE-1:0] vr_data_q;
  logic                          cfg_valid_q;
  logic                          cfg_write_q;
  logic [5:0]                    cfg_addr_q;
  logic [31:0]                   cfg_wdata_q;
  logic                          ts_tick_q;

  always_ff @(posedge clk) begin
    reset <= !srst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lq_ready_q  <= 1'b0;
      lk_valid_q  <= 1'b0;
      vr_valid_q  <= '0;
      cfg_valid_q <= 1'b0;
      ts_tick_q   <= 1'b0;
    end else begin
      lq_ready_q  <= lq_ready;
      lk_valid_q  <= lk_valid;
      vr_valid_q  <= vr_valid;
      cfg_valid_q <= cfg_valid;
      ts_tick_q   <= ts_tick;
    end
  end

  always_ff @(posedge clk) begin
    lk_data_q   <= lk_data;
    vr_data_q   <= vr_data;
    cfg_write_q <= cfg_write;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // ==========================================================================
  // Receive port
  // ==========================================================================

  logic                  table_ready;
  logic [5:0]            read_pointer;
  logic [5:0]            next_pointer;
  logic [5:0]            write_pointer;
  logic [FRAME_BITS:0]   freed_seq;
  logic                  request_sent;
  logic                  beat_valid;
  logic                  beat_sop;
  logic                  beat_eop;
  logic                  beat_err;
  logic [5:0]            beat_bytes;
  logic [255:0]          beat_data;
  logic [2:0]            beat_profile;
  logic [2:0]            beat_position;
  logic [FRAME_BITS:0]   beat_seq;

  ddp_rx_if u_rx_if (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .rx_bytes      (rx_bytes),
    .rx_sop        (rx_sop),
    .rx_eop        (rx_eop),
    .rx_err        (rx_err),
    .rx_prof       (rx_prof),
    .table_ready   (table_ready),
    .read_pointer  (read_pointer),
    .freed_seq     (freed_seq),
    .request_sent  (request_sent),
    .beat_valid    (beat_valid),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_err      (beat_err),
    .beat_bytes    (beat_bytes),
    .beat_data     (beat_data),
    .beat_profile  (beat_profile),
    .beat_position (beat_position),
    .beat_seq      (beat_seq),
    .write_pointer (write_pointer)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [31:0]          read_data;
  logic [14:0]          window;
  logic [8*14-1:0]      slice_len;
  logic                 mask_write;
  logic [2:0]           mask_profile;
  logic [1:0]           mask_word;
  logic [31:0]          mask_read_data;
  logic                 dup_frame;
  logic                 bad_frame;
  logic [TIME_BITS-1:0] now;

  ddp_slice_regs u_regs (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .access_valid   (cfg_valid_q),
    .access_write   (cfg_write_q),
    .access_address (cfg_addr_q),
    .access_data    (cfg_wdata_q),
    .read_data      (read_data),
    .window         (window),
    .slice_len      (slice_len),
    .mask_write     (mask_write),
    .mask_profile   (mask_profile),
    .mask_word      (mask_word),
    .mask_read_data (mask_read_data),
    .table_ready    (table_ready),
    .rx_frame       (beat_valid && beat_sop),
    .dup_frame      (dup_frame),
    .bad_frame      (bad_frame),
    .tick           (ts_tick_q),
    .now            (now)
  );

  // Accesses are answered during the table clear too, because the registers
  // are out of reset by then and the ring agent waits for every ack.
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid_q) begin
      cfg_rdata <= cfg_write_q ? 32'd0 : read_data;
    end
  end

  // ==========================================================================
  // Header mask and digest
  // ==========================================================================

  logic [255:0]           masked_data;
  logic                   digest_valid;
  logic [DIGEST_BITS-1:0] digest;
  logic [FRAME_BITS-1:0]  digest_frame;

  ddp_hdr_mask u_hdr_mask (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write         (mask_write),
    .write_profile (mask_profile),
    .write_word    (mask_word),
    .write_data    (cfg_wdata_q),
    .read_profile  (mask_profile),
    .read_word     (mask_word),
    .read_data     (mask_read_data),
    .beat_data     (beat_data),
    .beat_eop      (beat_eop),
    .beat_bytes    (beat_bytes),
    .beat_profile  (beat_profile),
    .beat_position (beat_position),
    .masked_data   (masked_data)
  );

  ddp_hash u_hash (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_bytes    (beat_bytes),
    .beat_position (beat_position),
    .beat_frame    (beat_seq[FRAME_BITS-1:0]),
    .masked_data   (masked_data),
    .digest_valid  (digest_valid),
    .digest        (digest),
    .digest_frame  (digest_frame)
  );

  // ==========================================================================
  // Request queue and lq port
  // ==========================================================================

  // A request leaves only when the registered lq_ready is high and none left
  // in the cycle before, which keeps the spine's two-entry queue safe.
  localparam int REQUEST_SLOTS = 8;

  logic [REQUEST_SLOTS-1:0][LQ_BITS-1:0] request_entry;
  logic [LQ_BITS-1:0]                    request_in;
  logic [2:0]                            request_head;
  logic [2:0]                            request_tail;
  logic [3:0]                            request_count;
  logic                                  request_empty;
  logic                                  launch;
  logic                                  request_push;

  assign request_in    = {digest, digest_frame};
  assign request_empty = request_count == '0;
  assign launch        = lq_ready_q && !lq_valid && table_ready && (!request_empty || digest_valid);
  assign request_push  = digest_valid && !(launch && request_empty);
  assign request_sent  = launch;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_head  <= '0;
      request_tail  <= '0;
      request_count <= '0;
      lq_valid      <= 1'b0;
    end else begin
      lq_valid      <= launch;
      request_head  <= request_head + 3'(launch && !request_empty);
      request_tail  <= request_tail + 3'(request_push);
      request_count <= request_count + 4'(request_push) - 4'(launch && !request_empty);
    end
  end

  always_ff @(posedge clk) begin
    if (request_push) begin
      request_entry[request_tail] <= request_in;
    end
    if (launch) begin
      lq_data <= request_empty ? request_in : request_entry[request_head];
    end
  end

  // ==========================================================================
  // Digest table shard
  // ==========================================================================

  logic                  lookup_credit;
  logic                  verdict_valid;
  logic [2:0]            verdict_source;
  logic [FRAME_BITS-1:0] verdict_frame;
  logic                  verdict_dup;

  ddp_shard u_shard (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .lookup_valid   (lk_valid_q),
    .lookup_source  (lk_data_q[62:60]),
    .lookup_set     (lk_data_q[59:52]),
    .lookup_tag     (lk_data_q[51:5]),
    .lookup_frame   (lk_data_q[4:0]),
    .lookup_credit  (lookup_credit),
    .verdict_valid  (verdict_valid),
    .verdict_source (verdict_source),
    .verdict_frame  (verdict_frame),
    .verdict_dup    (verdict_dup),
    .now            (now),
    .window         (window),
    .table_ready    (table_ready)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      lk_credit <= 1'b0;
      vd_valid  <= 1'b0;
    end else begin
      lk_credit <= lookup_credit;
      vd_valid  <= verdict_valid;
    end
  end

  always_ff @(posedge clk) begin
    vd_data <= {verdict_source, verdict_frame, verdict_dup};
  end

  // ==========================================================================
  // Residue check
  // ==========================================================================

  logic [FRAME_BITS:0] checked_seq;
  logic [FRAMES-1:0]   bad_flags;

  ddp_fcs_check u_fcs_check (
    .clk         (clk),
    .reset       (reset),
    .beat_valid  (beat_valid),
    .beat_sop    (beat_sop),
    .beat_eop    (beat_eop),
    .beat_err    (beat_err),
    .beat_bytes  (beat_bytes),
    .beat_data   (beat_data),
    .checked_seq (checked_seq),
    .bad_flags   (bad_flags)
  );

  // ==========================================================================
  // Frame buffer
  // ==========================================================================

  logic         buffer_read;
  logic [5:0]   buffer_address;
  logic [255:0] buffer_data;
  logic         head_eop;
  logic [5:0]   head_bytes;
  logic         next_eop;
  logic [5:0]   next_bytes;

  ddp_frame_buf u_frame_buf (
    .clk           (clk),
    .reset         (reset),
    .write         (beat_valid),
    .write_address (write_pointer),
    .write_data    (beat_data),
    .write_eop     (beat_eop),
    .write_bytes   (beat_bytes),
    .read          (buffer_read),
    .read_address  (buffer_address),
    .read_data     (buffer_data),
    .head_address  (read_pointer),
    .head_eop      (head_eop),
    .head_bytes    (head_bytes),
    .next_address  (next_pointer),
    .next_eop      (next_eop),
    .next_bytes    (next_bytes)
  );

  // ==========================================================================
  // Verdict table
  // ==========================================================================

  logic [FRAME_BITS:0] reported_seq;
  logic [FRAMES-1:0]   dup_flags;

  ddp_verdict_table u_verdict_table (
    .clk          (clk),
    .reset        (reset),
    .lane_valid   (vr_valid_q),
    .lane_data    (vr_data_q),
    .st_valid     (st_valid),
    .st_dup       (st_dup),
    .reported_seq (reported_seq),
    .dup_flags    (dup_flags)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================

  ddp_egress u_egress (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .start_valid    (beat_valid && beat_sop),
    .start_frame    (beat_seq[FRAME_BITS-1:0]),
    .start_profile  (beat_profile),
    .write_pointer  (write_pointer),
    .read_pointer   (read_pointer),
    .next_pointer   (next_pointer),
    .head_eop       (head_eop),
    .head_bytes     (head_bytes),
    .next_eop       (next_eop),
    .next_bytes     (next_bytes),
    .buffer_read    (buffer_read),
    .buffer_address (buffer_address),
    .buffer_data    (buffer_data),
    .reported_seq   (reported_seq),
    .dup_flags      (dup_flags),
    .checked_seq    (checked_seq),
    .bad_flags      (bad_flags),
    .slice_len      (slice_len),
    .freed_seq      (freed_seq),
    .dup_frame      (dup_frame),
    .bad_frame      (bad_frame),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_data        (tx_data),
    .tx_bytes       (tx_bytes),
    .tx_sop         (tx_sop),
    .tx_eop         (tx_eop),
    .tx_err         (tx_err)
  );

endmodule
