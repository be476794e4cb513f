// ============================================================================
// ddp_hash.sv  Masked-header digest, one XOR matrix per beat
// ============================================================================

module ddp_hash
  import ddp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   beat_valid,
  input  logic                   beat_sop,
  input  logic                   beat_eop,
  input  logic [5:0]             beat_bytes,
  input  logic [2:0]             beat_position,
  input  logic [FRAME_BITS-1:0]  beat_frame,
  input  logic [255:0]           masked_data,
  output logic                   digest_valid,
  output logic [DIGEST_BITS-1:0] digest,
  output logic [FRAME_BITS-1:0]  digest_frame
);

  // ==========================================================================
  // Matrices
  // ==========================================================================

  localparam int LAST_BEAT   = (HDR_BYTES + 3) / 32;

  // Row o of beat b's matrix selects the beat bits that feed digest bit o.
  // Columns are built from the last window byte backwards, one byte step
  // (eight register shifts) per byte, so elaboration stays cheap.
  function automatic logic [DIGEST_BITS*256-1:0] beat_matrix(input int beat);
    logic [63:0]                  column;
    logic [DIGEST_BITS*256-1:0]   rows;
    int                           lane;
    rows = '0;
    for (int k = 0; k < 8; k++) begin
      column = 64'd1 << k;
      for (int j = HDR_BYTES - 1; j >= 32 * beat; j--) begin
        for (int s = 0; s < 8; s++) begin
          column = column[0] ? ((column >> 1) ^ HASH_POLY) : (column >> 1);
        end
        if (j < 32 * beat + 32) begin
          lane = 8 * (j - 32 * beat) + k;
          for (int o = 0; o < DIGEST_BITS; o++) begin
            rows[256 * o + lane] = column[o];
          end
        end
      end
    end
    return rows;
  endfunction

  // ==========================================================================
  // Stage 1: masked beat
  // ==========================================================================

  // Only beats inside the window load the data register, so the trees
  // stay quiet for the rest of the frame.
  logic                  stage_valid;
  logic                  stage_sop;
  logic                  stage_eop;
  logic                  stage_last;
  logic [5:0]            stage_bytes;
  logic [2:0]            stage_position;
  logic [FRAME_BITS-1:0] stage_frame;
  logic [255:0]          stage_data;
  logic                  stage_load;
  logic                  stage_gclk;

  assign stage_load = beat_valid && beat_position <= 3'(LAST_BEAT);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_sop      <= beat_sop;
      stage_eop      <= beat_eop;
      stage_last     <= beat_position == 3'(LAST_BEAT) || beat_eop;
      stage_bytes    <= beat_bytes;
      stage_position <= beat_position;
      stage_frame    <= beat_frame;
    end
  end

  ddp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (reset || (beat_valid && beat_position < 3'(HDR_BEATS))),
    .test_enable (scan_en),
    .gated_clk   (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    stage_data <= masked_data;
  end

  // ==========================================================================
  // Stage 2: products, FCS correction and digest
  // ==========================================================================

  // When the eop beat holds fewer than four bytes, the rest of the FCS sits
  // at the end of the previous beat and was hashed with it. Its share is
  // hashed again here, which cancels it.
  logic [HDR_BEATS-1:0][DIGEST_BITS-1:0] beat_product;
  logic [HDR_BEATS-1:0][DIGEST_BITS-1:0] correction_product;
  logic [23:0]                           previous_tail;
  logic [23:0]                           fcs_tail;
  logic                                  short_eop;
  logic [DIGEST_BITS-1:0]                partial;
  logic [DIGEST_BITS-1:0]                accumulator;

  assign short_eop = stage_eop && (stage_bytes < 6'd4);

  assign fcs_tail[7:0]   = (short_eop && stage_bytes == 6'd1) ? previous_tail[7:0]   : 8'd0;
  assign fcs_tail[15:8]  = (short_eop && stage_bytes <= 6'd2) ? previous_tail[15:8]  : 8'd0;
  assign fcs_tail[23:16] = (short_eop && stage_bytes <= 6'd3) ? previous_tail[23:16] : 8'd0;

  for (genvar b = 0; b < HDR_BEATS; b++) begin : g_beat
    localparam logic [DIGEST_BITS*256-1:0] MATRIX = beat_matrix(b);

    logic [DIGEST_BITS-1:0] product;
    logic [DIGEST_BITS-1:0] correction;

    for (genvar o = 0; o < DIGEST_BITS; o++) begin : g_row
      assign product[o]    = ^(stage_data & MATRIX[256*o +: 256]);
      assign correction[o] = ^(fcs_tail & MATRIX[256*o+232 +: 24]);
    end

    assign beat_product[b]       = (stage_position == 3'(b)) ? product : '0;
    assign correction_product[b] = (stage_position == 3'(b + 1)) ? correction : '0;
  end

  always_comb begin
    partial = '0;
    for (int b = 0; b < HDR_BEATS; b++) begin
      partial = partial ^ beat_product[b] ^ correction_product[b];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      digest_valid <= 1'b0;
    end else begin
      digest_valid <= stage_valid && stage_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      accumulator   <= (stage_sop ? '0 : accumulator) ^ partial;
      previous_tail <= stage_data[255:232];
      digest_frame  <= stage_frame;
    end
  end

  assign digest = accumulator;

endmodule
