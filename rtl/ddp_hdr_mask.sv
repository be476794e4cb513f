// ============================================================================
// ddp_hdr_mask.sv  Per-profile header byte masks
// ============================================================================

module ddp_hdr_mask
  import ddp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write,
  input  logic [2:0]   write_profile,
  input  logic [1:0]   write_word,
  input  logic [31:0]  write_data,
  input  logic [2:0]   read_profile,
  input  logic [1:0]   read_word,
  output logic [31:0]  read_data,
  input  logic [255:0] beat_data,
  input  logic         beat_eop,
  input  logic [5:0]   beat_bytes,
  input  logic [2:0]   beat_profile,
  input  logic [2:0]   beat_position,
  output logic [255:0] masked_data
);

  // ==========================================================================
  // Mask bank
  // ==========================================================================

  // Bits at or beyond HDR_BYTES are not stored and read as 0.
  logic [8*HDR_BEATS*32-1:0] mask;

  for (genvar p = 0; p < 8; p++) begin : g_profile
    for (genvar w = 0; w < HDR_BEATS; w++) begin : g_word
      localparam int WIDTH = (HDR_BYTES - 32 * w < 32) ? HDR_BYTES - 32 * w : 32;

      logic             load;
      logic             gated_clk;
      logic [WIDTH-1:0] word_q;

      assign load = reset || (write && write_profile == 3'(p) && write_word == 2'(w));

      ddp_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word_q <= reset ? '0 : write_data[WIDTH-1:0];
      end

      assign mask[32*(HDR_BEATS*p+w) +: 32] = 32'(word_q);
    end
  end

  always_comb begin
    read_data = '0;
    for (int p = 0; p < 8; p++) begin
      for (int w = 0; w < HDR_BEATS; w++) begin
        if (read_profile == 3'(p) && read_word == 2'(w)) begin
          read_data = mask[32*(HDR_BEATS*p+w) +: 32];
        end
      end
    end
  end

  // ==========================================================================
  // Beat masking
  // ==========================================================================

  // Hidden bytes and the FCS bytes of the eop beat are forced to zero.
  logic [31:0] hidden;
  logic [31:0] keep;

  always_comb begin
    hidden = '0;
    for (int p = 0; p < 8; p++) begin
      for (int w = 0; w < HDR_BEATS; w++) begin
        if (beat_profile == 3'(p) && beat_position == 3'(w)) begin
          hidden = mask[32*(HDR_BEATS*p+w) +: 32];
        end
      end
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_byte
    assign keep[i]               = !hidden[i] && (!beat_eop || 6'(i + 4) < beat_bytes);
    assign masked_data[8*i +: 8] = keep[i] ? beat_data[8*i +: 8] : 8'd0;
  end

endmodule
