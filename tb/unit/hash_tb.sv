// ============================================================================
// hash_tb.sv  Header mask and digest against a bytewise CRC-64
// ============================================================================

module hash_tb;
  import ddp_pkg::*;

  localparam int FRAMES_TO_RUN = 400;
  localparam int LAST_BEAT     = (HDR_BYTES + 3) / 32;

  logic                   clk = 1'b0;
  logic                   reset;
  logic                   mask_write;
  logic [2:0]             mask_profile;
  logic [1:0]             mask_word;
  logic [31:0]            mask_data;
  logic [31:0]            mask_read;
  logic                   beat_valid;
  logic                   beat_sop;
  logic                   beat_eop;
  logic [5:0]             beat_bytes;
  logic [2:0]             beat_profile;
  logic [2:0]             beat_position;
  logic [FRAME_BITS-1:0]  beat_frame;
  logic [255:0]           beat_data;
  logic [255:0]           masked_data;
  logic                   digest_valid;
  logic [DIGEST_BITS-1:0] digest;
  logic [FRAME_BITS-1:0]  digest_frame;

  always #1 clk = ~clk;

  ddp_hdr_mask u_mask (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .write         (mask_write),
    .write_profile (mask_profile),
    .write_word    (mask_word),
    .write_data    (mask_data),
    .read_profile  (mask_profile),
    .read_word     (mask_word),
    .read_data     (mask_read),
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
    .scan_en       (1'b0),
    .beat_valid    (beat_valid),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_bytes    (beat_bytes),
    .beat_position (beat_position),
    .beat_frame    (beat_frame),
    .masked_data   (masked_data),
    .digest_valid  (digest_valid),
    .digest        (digest),
    .digest_frame  (digest_frame)
  );

  // ==========================================================================
  // Reference
  // ==========================================================================

  logic [31:0]            masks [8][4];
  logic [DIGEST_BITS-1:0] expected [32];
  int                     received;
  int                     errors;

  function automatic logic [63:0] crc64_byte(input logic [63:0] crc, input logic [7:0] value);
    logic [63:0] next;
    next = crc ^ {56'd0, value};
    for (int s = 0; s < 8; s++) begin
      next = next[0] ? ((next >> 1) ^ HASH_POLY) : (next >> 1);
    end
    return next;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [7:0] frame_bytes [200];

  task automatic send_frame(input int length, input int profile, input int number);
    logic [63:0] crc;
    logic [7:0]  value;
    int          beats;
    crc = '0;
    for (int j = 0; j < length; j++) begin
      frame_bytes[j] = 8'($urandom);
    end
    for (int j = 0; j < HDR_BYTES; j++) begin
      value = frame_bytes[j];
      if (j >= length - 4 || masks[profile][j / 32][j % 32]) begin
        value = 8'd0;
      end
      crc = crc64_byte(crc, value);
    end
    expected[number] = crc[DIGEST_BITS-1:0];
    beats = (length + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      while ($urandom % 4 == 0) begin
        @(negedge clk);
        beat_valid = 1'b0;
        beat_data  = {8{$urandom}};
      end
      @(negedge clk);
      beat_valid    = 1'b1;
      beat_sop      = (b == 0);
      beat_eop      = (b == beats - 1);
      beat_bytes    = beat_eop ? 6'(length - 32 * b) : 6'd32;
      beat_profile  = 3'(profile);
      beat_position = (b > LAST_BEAT) ? 3'(LAST_BEAT + 1) : 3'(b);
      beat_frame    = 5'(number);
      for (int i = 0; i < 32; i++) begin
        beat_data[8*i +: 8] = (32 * b + i < length) ? frame_bytes[32 * b + i] : 8'($urandom);
      end
    end
    @(negedge clk);
    beat_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    if (digest_valid) begin
      received <= received + 1;
      if (digest !== expected[digest_frame]) begin
        errors <= errors + 1;
        $display("hash_tb: frame %0d digest %h expected %h", digest_frame, digest, expected[digest_frame]);
      end
    end
  end

  initial begin
    received   = 0;
    errors     = 0;
    reset      = 1'b1;
    beat_valid = 1'b0;
    beat_data  = '0;
    beat_sop   = 1'b0;
    beat_eop   = 1'b0;
    mask_write = 1'b0;
    repeat (3) @(negedge clk);
    reset = 1'b0;

    for (int p = 0; p < 8; p++) begin
      for (int w = 0; w < 4; w++) begin
        masks[p][w] = (p == 0 || w >= HDR_BEATS) ? 32'd0 : $urandom & $urandom;
        if (32 * w + 32 > HDR_BYTES && w < HDR_BEATS) begin
          masks[p][w] = masks[p][w] & ((32'd1 << (HDR_BYTES - 32 * w)) - 1);
        end
        @(negedge clk);
        mask_write   = 1'b1;
        mask_profile = 3'(p);
        mask_word    = 2'(w);
        mask_data    = (w >= HDR_BEATS) ? $urandom : masks[p][w];
      end
    end
    @(negedge clk);
    mask_write = 1'b0;

    // read back
    for (int p = 0; p < 8; p++) begin
      for (int w = 0; w < 4; w++) begin
        mask_profile = 3'(p);
        mask_word    = 2'(w);
        @(negedge clk);
        if (mask_read !== masks[p][w]) begin
          errors = errors + 1;
          $display("hash_tb: mask %0d.%0d reads %h expected %h", p, w, mask_read, masks[p][w]);
        end
      end
    end

    for (int n = 0; n < FRAMES_TO_RUN; n++) begin
      send_frame(5 + (n % 136), $urandom % 8, n % 32);
      repeat (3) @(negedge clk);
    end
    repeat (5) @(negedge clk);

    if (received != FRAMES_TO_RUN) begin
      errors = errors + 1;
      $display("hash_tb: %0d digests for %0d frames", received, FRAMES_TO_RUN);
    end
    if (errors == 0) begin
      $display("hash_tb: PASS (%0d frames)", received);
    end else begin
      $display("hash_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
