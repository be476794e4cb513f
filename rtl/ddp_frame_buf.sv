// ============================================================================
// ddp_frame_buf.sv  Frame beat buffer on four two-port macros
// ============================================================================

module ddp_frame_buf
  import ddp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         write,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         write_eop,
  input  logic [5:0]   write_bytes,
  input  logic         read,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data,
  input  logic [5:0]   head_address,
  output logic         head_eop,
  output logic [5:0]   head_bytes,
  input  logic [5:0]   next_address,
  output logic         next_eop,
  output logic [5:0]   next_bytes
);

  // ==========================================================================
  // Data lanes
  // ==========================================================================

  for (genvar i = 0; i < 4; i++) begin : g_lane
    ddp_sram_tp64x64 u_sram (
      .clk           (clk),
      .write         (write),
      .write_address (write_address),
      .write_data    (write_data[64*i +: 64]),
      .read          (read),
      .read_address  (read_address),
      .read_data     (read_data[64*i +: 64])
    );
  end

  // ==========================================================================
  // Sideband
  // ==========================================================================

  logic [BUF_BEATS-1:0]       eop_flags;
  logic [BUF_BEATS-1:0][5:0]  byte_counts;

  always_ff @(posedge clk) begin
    if (reset) begin
      eop_flags <= '0;
    end else if (write) begin
      eop_flags[write_address] <= write_eop;
    end
  end

  // Decode the write enable per entry. Yosys writes a part-select at a
  // variable offset back out with a negative base, which Verilator reads wrongly.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUF_BEATS; b++) begin
      if (write && write_address == 6'(b)) begin
        byte_counts[b] <= write_bytes;
      end
    end
  end

  assign head_eop   = eop_flags[head_address];
  assign head_bytes = byte_counts[head_address];
  assign next_eop   = eop_flags[next_address];
  assign next_bytes = byte_counts[next_address];

endmodule
