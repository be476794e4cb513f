// ============================================================================
// crc_tb.sv  Residue check and FCS generator against bytewise CRC-32
// ============================================================================

module crc_tb;
  import ddp_pkg::*;

  localparam int FRAMES_TO_RUN = 300;

  logic         clk = 1'b0;
  logic         reset;
  int           errors;

  always #1 clk = ~clk;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int s = 0; s < 8; s++) begin
      next = next[0] ? ((next >> 1) ^ CRC32_POLY) : (next >> 1);
    end
    return next;
  endfunction

  // ==========================================================================
  // Residue check
  // ==========================================================================

  logic         check_valid;
  logic         check_sop;
  logic         check_eop;
  logic         check_err;
  logic [5:0]   check_bytes;
  logic [255:0] check_data;
  logic [5:0]   checked_seq;
  logic [31:0]  bad_flags;
  logic         expected_bad [64];
  int           frames_checked;

  ddp_fcs_check u_check (
    .clk         (clk),
    .reset       (reset),
    .beat_valid  (check_valid),
    .beat_sop    (check_sop),
    .beat_eop    (check_eop),
    .beat_err    (check_err),
    .beat_bytes  (check_bytes),
    .beat_data   (check_data),
    .checked_seq (checked_seq),
    .bad_flags   (bad_flags)
  );

  logic [5:0] seen_seq;

  always @(posedge clk) begin
    if (!reset && checked_seq != seen_seq) begin
      if (bad_flags[seen_seq[4:0]] !== expected_bad[seen_seq]) begin
        errors <= errors + 1;
        $display("crc_tb: frame %0d bad %b expected %b", seen_seq, bad_flags[seen_seq[4:0]], expected_bad[seen_seq]);
      end
      seen_seq       <= seen_seq + 6'd1;
      frames_checked <= frames_checked + 1;
    end
  end

  task automatic check_frame(input int length, input int number, input int fault);
    logic [7:0]  frame_bytes [300];
    logic [31:0] crc;
    int          beats;
    int          position;
    crc = 32'hFFFF_FFFF;
    for (int j = 0; j < length - 4; j++) begin
      frame_bytes[j] = 8'($urandom);
      crc            = crc32_byte(crc, frame_bytes[j]);
    end
    crc = ~crc;
    for (int j = 0; j < 4; j++) begin
      frame_bytes[length - 4 + j] = crc[8*j +: 8];
    end
    if (fault == 1) begin
      position = $urandom % length;
      frame_bytes[position] = frame_bytes[position] ^ (8'd1 << ($urandom % 8));
    end
    expected_bad[number] = (fault != 0);
    beats = (length + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      @(negedge clk);
      check_valid = 1'b1;
      check_sop   = (b == 0);
      check_eop   = (b == beats - 1);
      check_err   = check_eop && (fault == 2);
      check_bytes = check_eop ? 6'(length - 32 * b) : 6'd32;
      for (int i = 0; i < 32; i++) begin
        check_data[8*i +: 8] = (32 * b + i < length) ? frame_bytes[32 * b + i] : 8'($urandom);
      end
      if ($urandom % 3 == 0) begin
        @(negedge clk);
        check_valid = 1'b0;
      end
    end
    @(negedge clk);
    check_valid = 1'b0;
  endtask

  // ==========================================================================
  // FCS generator
  // ==========================================================================

  logic         gen_advance;
  logic         gen_valid;
  logic         gen_crc;
  logic         gen_first;
  logic [5:0]   gen_bytes;
  logic [255:0] gen_data;
  logic [6:0]   gen_tag;
  logic         out_valid;
  logic         out_crc;
  logic [5:0]   out_bytes;
  logic [255:0] out_data;
  logic [31:0]  out_fcs;
  logic [6:0]   out_tag;
  logic [31:0]  expected_fcs [64];
  int           fcs_seen;

  ddp_fcs_gen #(.TAG_WIDTH(7)) u_gen (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .advance   (gen_advance),
    .in_valid  (gen_valid),
    .in_crc    (gen_crc),
    .in_first  (gen_first),
    .in_bytes  (gen_bytes),
    .in_data   (gen_data),
    .in_tag    (gen_tag),
    .out_valid (out_valid),
    .out_crc   (out_crc),
    .out_bytes (out_bytes),
    .out_data  (out_data),
    .out_fcs   (out_fcs),
    .out_tag   (out_tag)
  );

  always @(posedge clk) begin
    if (!reset && gen_advance && out_valid && out_crc && out_tag[6]) begin
      fcs_seen <= fcs_seen + 1;
      if (out_fcs !== expected_fcs[out_tag[5:0]]) begin
        errors <= errors + 1;
        $display("crc_tb: fcs %h expected %h for frame %0d", out_fcs, expected_fcs[out_tag[5:0]], out_tag[5:0]);
      end
    end
  end

  always @(posedge clk) begin
    gen_advance <= ($urandom % 5 != 0);
  end

  task automatic generate_frame(input int length, input int number);
    logic [31:0] crc;
    int          beats;
    logic [7:0]  value;
    crc   = 32'hFFFF_FFFF;
    beats = (length + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      @(negedge clk);
      while (!gen_advance) begin
        @(negedge clk);
      end
      gen_valid = 1'b1;
      gen_crc   = 1'b1;
      gen_first = (b == 0);
      gen_bytes = (b == beats - 1) ? 6'(length - 32 * b) : 6'd32;
      gen_tag   = {b == beats - 1, 6'(number)};
      for (int i = 0; i < 32; i++) begin
        value               = 8'($urandom);
        gen_data[8*i +: 8]  = value;
        if (i < gen_bytes) begin
          crc = crc32_byte(crc, value);
        end
      end
      expected_fcs[number] = ~crc;
    end
    @(negedge clk);
    while (!gen_advance) begin
      @(negedge clk);
    end
    gen_valid = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors         = 0;
    frames_checked = 0;
    fcs_seen       = 0;
    seen_seq       = '0;
    reset          = 1'b1;
    check_valid    = 1'b0;
    gen_valid      = 1'b0;
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // reference against the published check value of "123456789"
    begin
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int j = 0; j < 9; j++) begin
        crc = crc32_byte(crc, 8'h31 + 8'(j));
      end
      if (~crc != 32'hCBF4_3926) begin
        errors++;
        $display("crc_tb: reference gives %h for the check string", ~crc);
      end
    end

    fork
      for (int n = 0; n < FRAMES_TO_RUN; n++) begin
        check_frame(5 + $urandom % 200, n % 64, $urandom % 3);
      end
      for (int n = 0; n < FRAMES_TO_RUN; n++) begin
        generate_frame(1 + $urandom % 200, n % 64);
      end
    join
    repeat (20) @(negedge clk);

    if (frames_checked != FRAMES_TO_RUN || fcs_seen != FRAMES_TO_RUN) begin
      errors = errors + 1;
      $display("crc_tb: %0d checks and %0d FCS values for %0d frames", frames_checked, fcs_seen, FRAMES_TO_RUN);
    end
    if (errors == 0) begin
      $display("crc_tb: PASS");
    end else begin
      $display("crc_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
