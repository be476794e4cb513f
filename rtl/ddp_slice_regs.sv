// ============================================================================
// ddp_slice_regs.sv  Slice configuration, status, counters and time
// ============================================================================

module ddp_slice_regs
  import ddp_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              access_valid,
  input  logic              access_write,
  input  logic [5:0]        access_address,
  input  logic [31:0]       access_data,
  output logic [31:0]       read_data,
  output logic [14:0]       window,
  output logic [8*14-1:0]   slice_len,
  output logic              mask_write,
  output logic [2:0]        mask_profile,
  output logic [1:0]        mask_word,
  input  logic [31:0]       mask_read_data,
  input  logic              table_ready,
  input  logic              rx_frame,
  input  logic              dup_frame,
  input  logic              bad_frame,
  input  logic              tick,
  output logic [TIME_BITS-1:0] now
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  localparam logic [5:0] ADDR_WINDOW     = 6'h00;
  localparam logic [5:0] ADDR_STATUS     = 6'h01;
  localparam logic [5:0] ADDR_RX_FRAMES  = 6'h02;
  localparam logic [5:0] ADDR_DUP_FRAMES = 6'h03;
  localparam logic [5:0] ADDR_BAD_FRAMES = 6'h04;
  localparam logic [5:0] ADDR_SLICE_LEN  = 6'h08;
  localparam logic [5:0] ADDR_MASK       = 6'h10;

  logic       write;
  logic [5:0] mask_offset;
  logic       mask_hit;

  assign write       = access_valid && access_write;
  assign mask_offset = access_address - ADDR_MASK;
  assign mask_hit    = access_address >= ADDR_MASK && access_address < 6'h30 && mask_offset[1:0] < 2'(HDR_BEATS);

  assign mask_profile = mask_offset[4:2];
  assign mask_word    = mask_offset[1:0];
  assign mask_write   = write && mask_hit;

  // ==========================================================================
  // Configuration bank
  // ==========================================================================

  logic window_gclk;

  ddp_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (reset || (write && access_address == ADDR_WINDOW)),
    .test_enable (scan_en),
    .gated_clk   (window_gclk)
  );

  always_ff @(posedge window_gclk) begin
    window <= reset ? 15'h7FFF : access_data[14:0];
  end

  for (genvar p = 0; p < 8; p++) begin : g_slice_len
    logic        gated_clk;
    logic [13:0] length_q;

    ddp_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (write && access_address == ADDR_SLICE_LEN + 6'(p))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      length_q <= reset ? 14'd0 : access_data[13:0];
    end

    assign slice_len[14*p +: 14] = length_q;
  end

  // ==========================================================================
  // Counters and time
  // ==========================================================================

  logic [2:0]       count_event;
  logic [2:0][31:0] count_value;

  assign count_event = {bad_frame, dup_frame, rx_frame};

  for (genvar c = 0; c < 3; c++) begin : g_counter
    logic        gated_clk;
    logic [31:0] count_q;

    ddp_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || count_event[c]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      count_q <= reset ? 32'd0 : count_q + 32'd1;
    end

    assign count_value[c] = count_q;
  end

  logic now_gclk;

  ddp_clock_gate u_now_gate (
    .clk         (clk),
    .enable      (reset || tick),
    .test_enable (scan_en),
    .gated_clk   (now_gclk)
  );

  always_ff @(posedge now_gclk) begin
    now <= reset ? '0 : now + 1'b1;
  end

  // ==========================================================================
  // Read mux
  // ==========================================================================

  always_comb begin
    read_data = '0;
    if (access_address == ADDR_WINDOW) begin
      read_data = 32'(window);
    end else if (access_address == ADDR_STATUS) begin
      read_data = 32'(table_ready);
    end else if (access_address == ADDR_RX_FRAMES) begin
      read_data = count_value[0];
    end else if (access_address == ADDR_DUP_FRAMES) begin
      read_data = count_value[1];
    end else if (access_address == ADDR_BAD_FRAMES) begin
      read_data = count_value[2];
    end else if (access_address[5:3] == 3'b001) begin
      read_data = 32'(slice_len[14*access_address[2:0] +: 14]);
    end else if (mask_hit) begin
      read_data = mask_read_data;
    end
  end

endmodule
