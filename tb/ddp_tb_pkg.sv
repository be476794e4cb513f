// ============================================================================
// ddp_tb_pkg.sv  Checksums, digest steering and frame class for the testbench
// ============================================================================

package ddp_tb_pkg;

  import ddp_pkg::*;

  typedef byte unsigned byte_t;
  typedef byte_t        byte_queue_t [$];

  // ==========================================================================
  // CRC-32 (802.3, reflected)
  // ==========================================================================

  logic [31:0] crc32_table [256];

  function automatic void crc32_init();
    for (int value = 0; value < 256; value++) begin
      logic [31:0] crc;
      crc = 32'(value);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? ((crc >> 1) ^ CRC32_POLY) : (crc >> 1);
      end
      crc32_table[value] = crc;
    end
  endfunction

  function automatic logic [31:0] crc32_update(logic [31:0] crc, byte_t value);
    return (crc >> 8) ^ crc32_table[(crc[7:0] ^ value)];
  endfunction

  // Register value after all bytes, init all ones, before the final inversion
  function automatic logic [31:0] crc32_register(byte_t bytes[$], int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc32_update(crc, bytes[i]);
    end
    return crc;
  endfunction

  // ==========================================================================
  // CRC-64 digest (reflected, init 0, no final XOR)
  // ==========================================================================

  function automatic logic [63:0] crc64_serial(logic [63:0] crc, byte_t value);
    crc = crc ^ 64'(value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      crc = crc[0] ? ((crc >> 1) ^ HASH_POLY) : (crc >> 1);
    end
    return crc;
  endfunction

  // The CRC is linear with a zero start, so the digest is the XOR of one
  // table entry for each (window position, byte value).
  logic [63:0] digest_table [HDR_BYTES][256];

  function automatic void digest_init();
    logic [63:0] bit_part [8];
    for (int position = 0; position < HDR_BYTES; position++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        logic [63:0] crc;
        crc = crc64_serial(64'd0, byte_t'(1 << bit_index));
        for (int rest = position + 1; rest < HDR_BYTES; rest++) begin
          crc = crc64_serial(crc, 8'd0);
        end
        bit_part[bit_index] = crc;
      end
      for (int value = 0; value < 256; value++) begin
        logic [63:0] sum;
        sum = 64'd0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          if (value[bit_index]) begin
            sum = sum ^ bit_part[bit_index];
          end
        end
        digest_table[position][value] = sum;
      end
    end
  endfunction

  // Serial reference over a zero-filled window
  function automatic logic [57:0] digest_serial(byte_t window[HDR_BYTES]);
    logic [63:0] crc;
    crc = 64'd0;
    for (int i = 0; i < HDR_BYTES; i++) begin
      crc = crc64_serial(crc, window[i]);
    end
    return crc[57:0];
  endfunction

  // ==========================================================================
  // Digest steering
  // ==========================================================================

  // Bytes 0..5 are never masked by the tests. Flipping a chosen set of their
  // 48 bits moves digest[57:47] (shard and set) to any wanted value.
  localparam int STEER_BYTES = 6;
  localparam int STEER_BITS  = 8 * STEER_BYTES;
  localparam int FIELD_BITS  = 11;

  logic [FIELD_BITS-1:0] steer_vector [FIELD_BITS];
  logic [STEER_BITS-1:0] steer_flips  [FIELD_BITS];
  bit                    steer_valid  [FIELD_BITS];

  function automatic bit steer_init();
    for (int pivot = 0; pivot < FIELD_BITS; pivot++) begin
      steer_valid[pivot] = 1'b0;
    end
    for (int candidate = 0; candidate < STEER_BITS; candidate++) begin
      logic [63:0]           part;
      logic [FIELD_BITS-1:0] vector;
      logic [STEER_BITS-1:0] flips;
      part   = digest_table[candidate / 8][1 << (candidate % 8)];
      vector = part[57:47];
      flips  = '0;
      flips[candidate] = 1'b1;
      for (int pivot = FIELD_BITS - 1; pivot >= 0; pivot--) begin
        if (vector[pivot]) begin
          if (steer_valid[pivot]) begin
            vector = vector ^ steer_vector[pivot];
            flips  = flips ^ steer_flips[pivot];
          end else begin
            steer_vector[pivot] = vector;
            steer_flips[pivot]  = flips;
            steer_valid[pivot]  = 1'b1;
            break;
          end
        end
      end
    end
    for (int pivot = 0; pivot < FIELD_BITS; pivot++) begin
      if (!steer_valid[pivot]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [STEER_BITS-1:0] steer_solve(logic [FIELD_BITS-1:0] change);
    logic [STEER_BITS-1:0] flips;
    flips = '0;
    for (int pivot = FIELD_BITS - 1; pivot >= 0; pivot--) begin
      if (change[pivot]) begin
        change = change ^ steer_vector[pivot];
        flips  = flips ^ steer_flips[pivot];
      end
    end
    return flips;
  endfunction

  // ==========================================================================
  // Frame
  // ==========================================================================

  typedef enum int {
    EXPECT_NONE,
    EXPECT_DUP,
    EXPECT_GROUP
  } expect_t;

  class Frame;
    byte_t       bytes[$];
    int          prof;
    bit          rx_err;
    int          gap;
    int          pause_beat;
    int          pause;
    int          eop_gap;
    longint      send_at;
    bit          literal;

    int          port;
    int          epoch;
    bit          looked_up;
    bit          bad;
    logic [57:0] digest;
    expect_t     expect_verdict;
    int          group;
    longint      sop_cycle;
    longint      hashed_cycle;
    longint      eop_cycle;
    longint      report_cycle;
    bit          reported;
    bit          dup;
    byte_t       tx_bytes[$];
    byte_t       other_tx_bytes[$];
    bit          other_valid;
    bit          tx_err;

    function new();
      prof           = 0;
      rx_err         = 1'b0;
      gap            = 0;
      pause_beat     = 0;
      pause          = 0;
      eop_gap        = 0;
      send_at        = 0;
      literal        = 1'b0;
      looked_up      = 1'b0;
      eop_cycle      = -1;
      report_cycle   = -1;
      expect_verdict = EXPECT_NONE;
      group          = -1;
      reported       = 1'b0;
      other_valid    = 1'b0;
    endfunction

    function int length();
      return bytes.size();
    endfunction

    function int beats();
      return (bytes.size() + 31) / 32;
    endfunction

    function Frame copy();
      Frame other;
      other         = new();
      other.bytes   = bytes;
      other.prof    = prof;
      other.rx_err  = rx_err;
      other.literal = literal;
      return other;
    endfunction
  endclass

  // Payload gets a fresh FCS, least significant byte first
  function automatic void append_fcs(Frame frame);
    logic [31:0] fcs;
    fcs = ~crc32_register(frame.bytes, frame.bytes.size());
    for (int i = 0; i < 4; i++) begin
      frame.bytes.push_back(fcs[8*i +: 8]);
    end
  endfunction

  function automatic void refresh_fcs(Frame frame);
    repeat (4) void'(frame.bytes.pop_back());
    append_fcs(frame);
  endfunction

  function automatic bit same_bytes(byte_t left[$], byte_t right[$]);
    if (left.size() != right.size()) begin
      return 1'b0;
    end
    foreach (left[i]) begin
      if (left[i] != right[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

endpackage
