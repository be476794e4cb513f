// ============================================================================
// ddp_pkg.sv  Block-wide sizes and constants
// ============================================================================

package ddp_pkg;

  // Header window
  localparam int HDR_BYTES = 48;
  localparam int HDR_BEATS = (HDR_BYTES + 31) / 32;

  // Stream and frame numbering
  localparam int BEAT_BYTES = 32;
  localparam int NUM_SLICES = 8;
  localparam int FRAME_BITS = 5;
  localparam int FRAMES     = 1 << FRAME_BITS;
  localparam int BUF_BEATS  = 64;

  // Digest fields
  localparam int DIGEST_BITS = 58;
  localparam int SHARD_BITS  = 3;
  localparam int SET_BITS    = 8;
  localparam int TAG_BITS    = 47;
  localparam int WAYS        = 8;
  localparam int TIME_BITS   = 16;

  // Link words
  localparam int LQ_BITS = SHARD_BITS + SET_BITS + TAG_BITS + FRAME_BITS;
  localparam int LK_BITS = SHARD_BITS + SET_BITS + TAG_BITS + FRAME_BITS;
  localparam int VD_BITS = SHARD_BITS + FRAME_BITS + 1;
  localparam int VR_LANE = FRAME_BITS + 1;

  // Polynomials, reflected
  localparam logic [31:0] CRC32_POLY    = 32'hEDB8_8320;
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;
  localparam logic [63:0] HASH_POLY     = 64'hC96C_5795_D787_0F42;

endpackage
