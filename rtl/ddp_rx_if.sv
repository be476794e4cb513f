// ============================================================================
// ddp_rx_if.sv  Receive port register, flow control and frame numbers
// ============================================================================

module ddp_rx_if
  import ddp_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                rx_valid,
  output logic                rx_ready,
  input  logic [255:0]        rx_data,
  input  logic [5:0]          rx_bytes,
  input  logic                rx_sop,
  input  logic                rx_eop,
  input  logic                rx_err,
  input  logic [2:0]          rx_prof,
  input  logic                table_ready,
  input  logic [5:0]          read_pointer,
  input  logic [FRAME_BITS:0] freed_seq,
  input  logic                request_sent,
  output logic                beat_valid,
  output logic                beat_sop,
  output logic                beat_eop,
  output logic                beat_err,
  output logic [5:0]          beat_bytes,
  output logic [255:0]        beat_data,
  output logic [2:0]          beat_profile,
  output logic [2:0]          beat_position,
  output logic [FRAME_BITS:0] beat_seq,
  output logic [5:0]          write_pointer
);

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic         valid_q;
  logic         ready_q;
  logic         sop_q;
  logic         eop_q;
  logic         err_q;
  logic [5:0]   bytes_q;
  logic [2:0]   prof_q;
  logic [255:0] data_q;
  logic         data_gclk;

  always_ff @(posedge clk) begin
    valid_q <= rx_valid;
    sop_q   <= rx_sop;
    eop_q   <= rx_eop;
    err_q   <= rx_err;
    bytes_q <= rx_bytes;
    prof_q  <= rx_prof;
  end

  // A beat can only arrive while rx_ready is high.
  ddp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (reset || rx_ready),
    .test_enable (scan_en),
    .gated_clk   (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    data_q <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= rx_ready;
    end
  end

  // ==========================================================================
  // Frame tracking
  // ==========================================================================

  localparam int LAST_BEAT = (HDR_BYTES + 3) / 32;

  // After a core reset the rest of a cut frame is accepted and dropped
  // until the next sop.
  logic                accepted;
  logic                in_frame;
  logic [2:0]          next_position;
  logic [2:0]          frame_profile;
  logic [FRAME_BITS:0] frame_seq;
  logic [FRAME_BITS:0] alloc_seq;

  assign accepted   = valid_q && ready_q;
  assign beat_valid = accepted && (sop_q || in_frame);

  assign beat_sop      = sop_q;
  assign beat_eop      = eop_q;
  assign beat_err      = err_q;
  assign beat_bytes    = bytes_q;
  assign beat_data     = data_q;
  assign beat_profile  = sop_q ? prof_q : frame_profile;
  assign beat_position = sop_q ? 3'd0 : next_position;
  assign beat_seq      = sop_q ? alloc_seq : frame_seq;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame      <= 1'b0;
      alloc_seq     <= '0;
      write_pointer <= '0;
    end else if (beat_valid) begin
      in_frame      <= !eop_q;
      write_pointer <= write_pointer + 6'd1;
      if (sop_q) begin
        alloc_seq <= alloc_seq + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      next_position <= (beat_position > 3'(LAST_BEAT)) ? beat_position : beat_position + 3'd1;
      if (sop_q) begin
        frame_profile <= prof_q;
        frame_seq     <= alloc_seq;
      end
    end
  end

  // ==========================================================================
  // Flow control
  // ==========================================================================

  // rx_ready is decided a cycle ahead, so the limits leave room for the beat
  // in the port register and one more at the pin.
  localparam int REQUEST_SLOTS = 8;

  logic [5:0]          beats_held;
  logic [FRAME_BITS:0] frames_held;
  logic [3:0]          requests_held;

  assign beats_held  = write_pointer - read_pointer;
  assign frames_held = alloc_seq - freed_seq;

  always_ff @(posedge clk) begin
    if (reset) begin
      requests_held <= '0;
    end else begin
      requests_held <= requests_held + 4'(beat_valid && sop_q) - 4'(request_sent);
    end
  end

  logic ready_flag;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_flag <= 1'b0;
    end else begin
      ready_flag <= table_ready
                 && beats_held <= 6'(BUF_BEATS - 4)
                 && frames_held <= (FRAME_BITS+1)'(FRAMES - 3)
                 && requests_held <= 4'(REQUEST_SLOTS - 3);
    end
  end

  // The flag falls one edge after the reset reaches the port register, so
  // the reset itself holds rx_ready low at that edge.
  assign rx_ready = ready_flag && !reset;

endmodule
