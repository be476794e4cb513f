// ============================================================================
// ddp_egress.sv  Frame release, slicing, FCS insertion and tx port
// ============================================================================

module ddp_egress
  import ddp_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                start_valid,
  input  logic [FRAME_BITS-1:0] start_frame,
  input  logic [2:0]          start_profile,
  input  logic [5:0]          write_pointer,
  output logic [5:0]          read_pointer,
  output logic [5:0]          next_pointer,
  input  logic                head_eop,
  input  logic [5:0]          head_bytes,
  input  logic                next_eop,
  input  logic [5:0]          next_bytes,
  output logic                buffer_read,
  output logic [5:0]          buffer_address,
  input  logic [255:0]        buffer_data,
  input  logic [FRAME_BITS:0] reported_seq,
  input  logic [FRAMES-1:0]   dup_flags,
  input  logic [FRAME_BITS:0] checked_seq,
  input  logic [FRAMES-1:0]   bad_flags,
  input  logic [8*14-1:0]     slice_len,
  output logic [FRAME_BITS:0] freed_seq,
  output logic                dup_frame,
  output logic                bad_frame,
  output logic                tx_valid,
  input  logic                tx_ready,
  output logic [255:0]        tx_data,
  output logic [5:0]          tx_bytes,
  output logic                tx_sop,
  output logic                tx_eop,
  output logic                tx_err
);

  // The pipeline from the buffer read to the tx queue moves as one. It stops
  // only when the tx queue is full, which tx_ready decides.
  logic advance;

  // ==========================================================================
  // Frame profiles
  // ==========================================================================

  logic [FRAMES-1:0][2:0] profiles;

  // Write enable decoded per frame
  always_ff @(posedge clk) begin
    for (int f = 0; f < FRAMES; f++) begin
      if (start_valid && start_frame == FRAME_BITS'(f)) begin
        profiles[f] <= start_profile;
      end
    end
  end

  // ==========================================================================
  // Stage 0: take the head beat
  // ==========================================================================

  // A beat leaves the buffer once its frame is reported and the next beat
  // (or the frame's own check, for the eop beat) is there, because the next
  // beat tells how many of its bytes are FCS.
  logic [FRAME_BITS:0]   head_seq;
  logic [FRAME_BITS-1:0] head_frame;
  logic [8:0]            beat_index;
  logic                  available;
  logic                  next_available;
  logic                  reported;
  logic                  checked;
  logic                  take;
  logic [2:0]            head_profile;

  assign head_frame     = head_seq[FRAME_BITS-1:0];
  assign available      = read_pointer != write_pointer;
  assign next_available = next_pointer != write_pointer;
  assign reported       = reported_seq != head_seq;
  assign checked        = checked_seq != head_seq;
  assign take           = advance && available && reported && (head_eop ? checked : next_available);
  assign head_profile   = profiles[head_frame];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      next_pointer <= 6'd1;
      head_seq     <= '0;
      beat_index   <= '0;
    end else if (take) begin
      read_pointer <= next_pointer;
      next_pointer <= next_pointer + 6'd1;
      if (head_eop) begin
        head_seq   <= head_seq + 1'b1;
        beat_index <= '0;
      end else if (beat_index != '1) begin
        beat_index <= beat_index + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Stage 1: byte counts of the beat
  // ==========================================================================

  logic                p1_valid;
  logic [5:0]          p1_address;
  logic [FRAME_BITS:0] p1_seq;
  logic [8:0]          p1_index;
  logic                p1_eop;
  logic [5:0]          p1_bytes;
  logic                p1_next_eop;
  logic [5:0]          p1_next_bytes;
  logic                p1_dup;
  logic                p1_checked;
  logic                p1_bad;
  logic [13:0]         p1_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
    end else if (advance) begin
      p1_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      p1_address    <= read_pointer;
      p1_seq        <= head_seq;
      p1_index      <= beat_index;
      p1_eop        <= head_eop;
      p1_bytes      <= head_bytes;
      p1_next_eop   <= next_eop;
      p1_next_bytes <= next_bytes;
      p1_dup        <= dup_flags[head_frame];
      p1_checked    <= checked;
      p1_bad        <= bad_flags[head_frame];
    end
  end

  // The slice length is read once, as the frame's first beat leaves the
  // buffer, and held for its other beats. A value read beat by beat would
  // cut one frame at two lengths after a SLICE_LEN write.
  always_ff @(posedge clk) begin
    if (take && beat_index == '0) begin
      p1_length <= slice_len[14*head_profile +: 14];
    end
  end

  // While the pipeline waits, stage 1's beat is read again so that the
  // macro output still holds it when the pipeline moves on.
  assign buffer_read    = advance ? take : p1_valid;
  assign buffer_address = advance ? read_pointer : p1_address;

  logic [14:0] offset;
  logic [14:0] remaining;
  logic [5:0]  data_bytes;
  logic [5:0]  cut_bytes;
  logic [5:0]  send_bytes;
  logic        frame_ends;
  logic        last;
  logic        emit;

  assign offset    = {1'b0, p1_index, 5'd0};
  assign remaining = 15'(p1_length) - offset;

  always_comb begin
    if (p1_eop) begin
      data_bytes = (p1_bytes > 6'd4) ? p1_bytes - 6'd4 : 6'd0;
    end else if (p1_next_eop && p1_next_bytes < 6'd4) begin
      data_bytes = 6'd28 + p1_next_bytes;
    end else begin
      data_bytes = 6'd32;
    end

    if (p1_length == '0) begin
      cut_bytes = 6'd32;
    end else if (15'(p1_length) <= offset) begin
      cut_bytes = 6'd0;
    end else if (remaining >= 15'd32) begin
      cut_bytes = 6'd32;
    end else begin
      cut_bytes = 6'(remaining);
    end
  end

  assign send_bytes = (cut_bytes < data_bytes) ? cut_bytes : data_bytes;
  assign frame_ends = p1_eop
                   || (p1_next_eop && p1_next_bytes <= 6'd4)
                   || (p1_length != '0 && 15'(p1_length) <= offset + 15'd32);
  assign last       = frame_ends && send_bytes != '0;
  assign emit       = !p1_dup && send_bytes != '0;

  // ==========================================================================
  // Stage 2: beat register
  // ==========================================================================

  localparam int TAG_WIDTH = FRAME_BITS + 7;

  logic                 p2_valid;
  logic                 p2_emit;
  logic                 p2_first;
  logic [5:0]           p2_bytes;
  logic [255:0]         p2_data;
  logic [TAG_WIDTH-1:0] p2_tag;
  logic                 p2_gclk;

  always_ff @(posedge clk) begin
    if (reset) begin
      p2_valid <= 1'b0;
    end else if (advance) begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && p1_valid) begin
      p2_emit  <= emit;
      p2_first <= p1_index == '0;
      p2_bytes <= send_bytes;
      p2_tag   <= {p1_seq, p1_index == '0, last, p1_eop, !p1_checked, p1_bad, p1_dup};
    end
  end

  ddp_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (reset || (advance && p1_valid && emit)),
    .test_enable (scan_en),
    .gated_clk   (p2_gclk)
  );

  always_ff @(posedge p2_gclk) begin
    p2_data <= buffer_data;
  end

  // ==========================================================================
  // Stages 3 to 7: new FCS
  // ==========================================================================

  logic                 p7_valid;
  logic                 p7_emit;
  logic [5:0]           p7_bytes;
  logic [255:0]         p7_data;
  logic [31:0]          p7_fcs;
  logic [TAG_WIDTH-1:0] p7_tag;

  ddp_fcs_gen #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_fcs_gen (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (p2_valid),
    .in_crc    (p2_emit),
    .in_first  (p2_first),
    .in_bytes  (p2_bytes),
    .in_data   (p2_data),
    .in_tag    (p2_tag),
    .out_valid (p7_valid),
    .out_crc   (p7_emit),
    .out_bytes (p7_bytes),
    .out_data  (p7_data),
    .out_fcs   (p7_fcs),
    .out_tag   (p7_tag)
  );

  logic [FRAME_BITS:0] p7_seq;
  logic                p7_sop;
  logic                p7_last;
  logic                p7_rx_eop;
  logic                p7_hold;
  logic                p7_bad;
  logic                p7_dup;

  assign {p7_seq, p7_sop, p7_last, p7_rx_eop, p7_hold, p7_bad, p7_dup} = p7_tag;

  // ==========================================================================
  // FCS insertion
  // ==========================================================================

  // The FCS follows the last data byte. When fewer than four lanes are
  // left, the rest goes into an extra beat in the slot of the frame's next
  // beat, which carries no data.
  logic         spill;
  logic [255:0] merged_data;
  logic [5:0]   merged_bytes;
  logic [5:0]   fcs_end;

  assign spill   = p7_last && p7_bytes > 6'd28;
  assign fcs_end = p7_bytes + 6'd3;

  always_comb begin
    merged_data = p7_data;
    if (p7_last) begin
      for (int i = 0; i < 32; i++) begin
        for (int d = 0; d < 4; d++) begin
          if (6'(i) == p7_bytes + 6'(d)) begin
            merged_data[8*i +: 8] = p7_fcs[8*d +: 8];
          end
        end
      end
    end
  end

  assign merged_bytes = (p7_last && !spill) ? p7_bytes + 6'd4 : 6'd32;

  logic                spill_pending;
  logic [31:0]         spill_fcs;
  logic [2:0]          spill_bytes;
  logic [FRAME_BITS:0] spill_seq;
  logic                spill_hold;
  logic                spill_bad;

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_pending <= 1'b0;
    end else if (advance) begin
      spill_pending <= p7_valid && p7_emit && spill;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && p7_valid && p7_emit && spill) begin
      spill_fcs   <= p7_fcs >> (8 * (6'd32 - p7_bytes));
      spill_bytes <= 3'(p7_bytes - 6'd28);
      spill_seq   <= p7_seq;
      spill_hold  <= p7_hold;
      spill_bad   <= p7_bad;
    end
  end

  // ==========================================================================
  // Release of held FCS beats
  // ==========================================================================

  // A beat that carries FCS lanes and was taken before its frame was
  // checked waits in the tx queue until the frame's rx eop beat passes.
  logic                release_now;
  logic [FRAME_BITS:0] release_seq;
  logic                release_bad;

  assign release_now = advance && p7_valid && p7_rx_eop;
  assign release_seq = p7_seq;
  assign release_bad = p7_bad;

  always_ff @(posedge clk) begin
    if (reset) begin
      freed_seq <= '0;
      dup_frame <= 1'b0;
    end else begin
      dup_frame <= release_now && p7_dup;
      if (release_now) begin
        freed_seq <= freed_seq + 1'b1;
      end
    end
  end

  // ==========================================================================
  // tx queue
  // ==========================================================================

  localparam int QUEUE_DEPTH = 4;

  logic                push;
  logic [255:0]        push_data;
  logic [5:0]          push_bytes;
  logic                push_sop;
  logic                push_eop;
  logic                push_fcs;
  logic [4:0]          push_fcs_first;
  logic [4:0]          push_fcs_last;
  logic [FRAME_BITS:0] push_seq;
  logic                push_hold;
  logic                push_bad;
  logic                push_released;

  always_comb begin
    if (spill_pending) begin
      push           = advance;
      push_data      = {224'd0, spill_fcs};
      push_bytes     = 6'(spill_bytes);
      push_sop       = 1'b0;
      push_eop       = 1'b1;
      push_fcs       = 1'b1;
      push_fcs_first = 5'd0;
      push_fcs_last  = 5'(spill_bytes - 3'd1);
      push_seq       = spill_seq;
      push_hold      = spill_hold;
      push_bad       = spill_bad;
    end else begin
      push           = advance && p7_valid && p7_emit;
      push_data      = merged_data;
      push_bytes     = merged_bytes;
      push_sop       = p7_sop;
      push_eop       = p7_last && !spill;
      push_fcs       = p7_last && p7_bytes != 6'd32;
      push_fcs_first = p7_bytes[4:0];
      push_fcs_last  = spill ? 5'd31 : fcs_end[4:0];
      push_seq       = p7_seq;
      push_hold      = p7_hold && p7_last;
      push_bad       = p7_bad;
    end
  end

  assign push_released = release_now && release_seq == push_seq;

  logic [QUEUE_DEPTH-1:0]                 entry_hold;
  logic [QUEUE_DEPTH-1:0]                 entry_bad;
  logic [QUEUE_DEPTH-1:0][FRAME_BITS:0]   entry_seq;
  logic [QUEUE_DEPTH-1:0]                 entry_sop;
  logic [QUEUE_DEPTH-1:0]                 entry_eop;
  logic [QUEUE_DEPTH-1:0]                 entry_fcs;
  logic [QUEUE_DEPTH-1:0][4:0]            entry_fcs_first;
  logic [QUEUE_DEPTH-1:0][4:0]            entry_fcs_last;
  logic [QUEUE_DEPTH-1:0][5:0]            entry_bytes;
  logic [QUEUE_DEPTH-1:0][255:0]          entry_data;
  logic [1:0]                             write_slot;
  logic [1:0]                             read_slot;
  logic [2:0]                             queue_count;
  logic                                   pop;

  assign advance = queue_count != 3'(QUEUE_DEPTH);

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic         load;
    logic         gated_clk;
    logic [255:0] data_q;

    assign load = push && write_slot == 2'(e);

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_hold[e] <= 1'b0;
      end else if (load) begin
        entry_hold[e] <= push_hold && !push_released;
        entry_bad[e]  <= push_released ? release_bad : push_bad;
      end else if (release_now && entry_hold[e] && entry_seq[e] == release_seq) begin
        entry_hold[e] <= 1'b0;
        entry_bad[e]  <= release_bad;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        entry_seq[e]       <= push_seq;
        entry_sop[e]       <= push_sop;
        entry_eop[e]       <= push_eop;
        entry_fcs[e]       <= push_fcs;
        entry_fcs_first[e] <= push_fcs_first;
        entry_fcs_last[e]  <= push_fcs_last;
        entry_bytes[e]     <= push_bytes;
      end
    end

    ddp_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= push_data;
    end

    assign entry_data[e] = data_q;
  end

  // ==========================================================================
  // tx port register
  // ==========================================================================

  // tx_ready drives the port register's clock gate and the read slot without
  // a register of its own, because a full-rate stream cannot wait a cycle
  // to learn of a transfer.
  logic         head_ready;
  logic         head_bad;
  logic [255:0] head_data;
  logic         port_load;
  logic         port_gclk;

  assign head_bad   = entry_hold[read_slot] ? release_bad : entry_bad[read_slot];
  assign head_ready = queue_count != '0
                   && (!entry_hold[read_slot] || (release_now && entry_seq[read_slot] == release_seq));
  assign port_load  = !tx_valid || tx_ready;
  assign pop        = port_load && head_ready;

  always_comb begin
    head_data = entry_data[read_slot];
    for (int i = 0; i < 32; i++) begin
      if (head_bad && entry_fcs[read_slot]
          && 5'(i) >= entry_fcs_first[read_slot] && 5'(i) <= entry_fcs_last[read_slot]) begin
        head_data[8*i +: 8] = ~head_data[8*i +: 8];
      end
    end
  end

  ddp_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (reset || port_load),
    .test_enable (scan_en),
    .gated_clk   (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    if (reset) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= head_ready;
    end
    tx_data  <= head_data;
    tx_bytes <= entry_bytes[read_slot];
    tx_sop   <= entry_sop[read_slot];
    tx_eop   <= entry_eop[read_slot];
    tx_err   <= entry_eop[read_slot] && head_bad;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot  <= '0;
      read_slot   <= '0;
      queue_count <= '0;
      bad_frame   <= 1'b0;
    end else begin
      write_slot  <= write_slot + 2'(push);
      read_slot   <= read_slot + 2'(pop);
      queue_count <= queue_count + 3'(push) - 3'(pop);
      bad_frame   <= pop && entry_eop[read_slot] && head_bad;
    end
  end

endmodule
