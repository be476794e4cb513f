// ============================================================================
// ddp_top_xcheck_tb.sv  Four-state check of control outputs after reset
// ============================================================================

module ddp_top_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int         PORTS        = 8;
  localparam logic [5:0] RING_ID      = 6'h2A;
  localparam int         CORE_SETTLE  = 12;
  localparam int         RING_SETTLE  = 4;
  localparam int         RUN_CYCLES   = 1400;
  localparam int         FRAMES       = 6;

  // ==========================================================================
  // Clocks, resets and design
  // ==========================================================================

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  logic [PORTS-1:0] rx_valid;
  logic [PORTS-1:0] rx_ready;
  logic [255:0]     rx_data  [PORTS];
  logic [5:0]       rx_bytes [PORTS];
  logic [PORTS-1:0] rx_sop;
  logic [PORTS-1:0] rx_eop;
  logic [PORTS-1:0] rx_err;
  logic [2:0]       rx_prof  [PORTS];
  logic [PORTS-1:0] tx_valid;
  logic [PORTS-1:0] tx_ready;
  logic [255:0]     tx_data  [PORTS];
  logic [5:0]       tx_bytes [PORTS];
  logic [PORTS-1:0] tx_sop;
  logic [PORTS-1:0] tx_eop;
  logic [PORTS-1:0] tx_err;
  logic [PORTS-1:0] st_valid;
  logic [PORTS-1:0] st_dup;
  logic [551:0]     rep_out;
  logic             ring_in_valid;
  logic             ring_in_ready;
  logic [63:0]      ring_in_data;
  logic             ring_out_valid;
  logic [63:0]      ring_out_data;
  logic [135:0]     scan_out;

  `define DDP_XCHECK_PORT(k) \
    .rx``k``_valid (rx_valid[k]), \
    .rx``k``_ready (rx_ready[k]), \
    .rx``k``_data  (rx_data[k]), \
    .rx``k``_bytes (rx_bytes[k]), \
    .rx``k``_sop   (rx_sop[k]), \
    .rx``k``_eop   (rx_eop[k]), \
    .rx``k``_err   (rx_err[k]), \
    .rx``k``_prof  (rx_prof[k]), \
    .tx``k``_valid (tx_valid[k]), \
    .tx``k``_ready (tx_ready[k]), \
    .tx``k``_data  (tx_data[k]), \
    .tx``k``_bytes (tx_bytes[k]), \
    .tx``k``_sop   (tx_sop[k]), \
    .tx``k``_eop   (tx_eop[k]), \
    .tx``k``_err   (tx_err[k]), \
    .st``k``_valid (st_valid[k]), \
    .st``k``_dup   (st_dup[k]),

  ddp_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    `DDP_XCHECK_PORT(0)
    `DDP_XCHECK_PORT(1)
    `DDP_XCHECK_PORT(2)
    `DDP_XCHECK_PORT(3)
    `DDP_XCHECK_PORT(4)
    `DDP_XCHECK_PORT(5)
    `DDP_XCHECK_PORT(6)
    `DDP_XCHECK_PORT(7)
    .rep_in         (552'd0),
    .rep_out        (rep_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_data  (ring_out_data),
    .ring_id        (RING_ID),
    .scan_en        (1'b0),
    .scan_in        (136'd0),
    .scan_out       (scan_out)
  );

  `undef DDP_XCHECK_PORT

  // ==========================================================================
  // Checks
  // ==========================================================================

  integer cycle        = 0;
  integer ring_cycle   = 0;
  integer core_checked = 0;
  integer ring_checked = 0;
  integer unknown      = 0;
  integer responses    = 0;
  integer verdicts     = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle >= CORE_SETTLE) begin
      core_checked = core_checked + 1;
      if ($isunknown({rx_ready, tx_valid, st_valid})) begin
        unknown = unknown + 1;
        $display("XCHECK FAIL cycle %0d: rx_ready %b tx_valid %b st_valid %b", cycle, rx_ready, tx_valid, st_valid);
      end
      for (int k = 0; k < PORTS; k++) begin
        if (tx_valid[k] === 1'b1 && $isunknown({tx_sop[k], tx_eop[k], tx_err[k]})) begin
          unknown = unknown + 1;
          $display("XCHECK FAIL cycle %0d: port %0d tx_sop %b tx_eop %b tx_err %b", cycle, k, tx_sop[k], tx_eop[k], tx_err[k]);
        end
        if (st_valid[k] === 1'b1) begin
          verdicts = verdicts + 1;
          if ($isunknown(st_dup[k])) begin
            unknown = unknown + 1;
            $display("XCHECK FAIL cycle %0d: port %0d st_dup %b", cycle, k, st_dup[k]);
          end
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (ring_cycle >= RING_SETTLE) begin
      ring_checked = ring_checked + 1;
      if ($isunknown({ring_in_ready, ring_out_valid})) begin
        unknown = unknown + 1;
        $display("XCHECK FAIL ring cycle %0d: ring_in_ready %b ring_out_valid %b", ring_cycle, ring_in_ready, ring_out_valid);
      end
      if (ring_out_valid === 1'b1) begin
        responses = responses + 1;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic   traffic_on = 1'b0;
  integer ring_reads = 0;

  // Reads of WINDOW in slice 0 and TICK_DIV in the spine
  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready) begin
      ring_in_valid <= 1'b0;
      ring_reads = ring_reads - 1;
    end else if (!ring_in_valid && ring_reads > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= {RING_ID, 2'd0, 6'h01, 2'd0, 4'd0, (ring_reads == 2) ? 4'd0 : 4'd8, 8'h00, 32'd0};
    end
  end

  // Frame 3 repeats frame 1, so both verdicts occur
  function automatic logic [7:0] frame_byte(int port, int frame, int position);
    int seed;
    seed = (frame == 3) ? 1 : frame;
    return 8'((position * 37 + seed * 101 + port * 7 + (position >> 3)) ^ (position * seed));
  endfunction

  function automatic int frame_length(int frame);
    return (frame == 3) ? 40 + 30 : 40 + 30 * frame;
  endfunction

  for (genvar k = 0; k < PORTS; k++) begin : g_port
    integer frame = 0;
    integer beat  = 0;

    always @(posedge clk) begin
      logic [255:0] data;
      int           count;
      if (!traffic_on || frame >= FRAMES) begin
        rx_valid[k] <= 1'b0;
      end else if (!rx_valid[k] || rx_ready[k]) begin
        if (rx_valid[k] && rx_eop[k]) begin
          frame = frame + 1;
          beat  = 0;
        end else if (rx_valid[k]) begin
          beat = beat + 1;
        end
        if (frame < FRAMES) begin
          count = frame_length(frame) - 32 * beat;
          if (count > 32) begin
            count = 32;
          end
          for (int i = 0; i < 32; i++) begin
            data[8*i +: 8] = frame_byte(k, frame, 32 * beat + i);
          end
          rx_valid[k] <= 1'b1;
          rx_data[k]  <= data;
          rx_bytes[k] <= 6'(count);
          rx_sop[k]   <= (beat == 0);
          rx_eop[k]   <= (32 * beat + count == frame_length(frame));
          rx_err[k]   <= 1'b0;
          rx_prof[k]  <= 3'(k % 2);
        end else begin
          rx_valid[k] <= 1'b0;
        end
      end
    end
  end

  initial begin
    for (int k = 0; k < PORTS; k++) begin
      rx_data[k]  = '0;
      rx_bytes[k] = 6'd32;
      rx_prof[k]  = '0;
    end
    rx_valid      = '0;
    rx_sop        = '0;
    rx_eop        = '0;
    rx_err        = '0;
    tx_ready      = '1;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    // Both resets from time zero, well past their minimum lengths
    #20.3;
    rst_n = 1'b1;
    #40.0;
    ring_rst_n = 1'b1;

    // Table clear, then traffic and two register reads
    repeat (300) @(posedge clk);
    traffic_on = 1'b1;
    ring_reads = 2;
    while (cycle < RUN_CYCLES) begin
      @(posedge clk);
    end

    $display("XCHECK CHECKED core %0d cycles, ring %0d cycles, %0d verdicts, %0d ring flits out",
             core_checked, ring_checked, verdicts, responses);
    if (unknown == 0 && verdicts > 0 && responses > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown values, %0d verdicts, %0d ring flits out", unknown, verdicts, responses);
    end
    $finish;
  end

endmodule
