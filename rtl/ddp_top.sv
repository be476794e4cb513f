// ============================================================================
// ddp_top.sv  Eight slices and the spine
// ============================================================================

module ddp_top
  import ddp_pkg::*;
(
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,
  input  logic          rx0_valid,
  output logic          rx0_ready,
  input  logic [255:0]  rx0_data,
  input  logic [5:0]    rx0_bytes,
  input  logic          rx0_sop,
  input  logic          rx0_eop,
  input  logic          rx0_err,
  input  logic [2:0]    rx0_prof,
  output logic          tx0_valid,
  input  logic          tx0_ready,
  output logic [255:0]  tx0_data,
  output logic [5:0]    tx0_bytes,
  output logic          tx0_sop,
  output logic          tx0_eop,
  output logic          tx0_err,
  output logic          st0_valid,
  output logic          st0_dup,
  input  logic          rx1_valid,
  output logic          rx1_ready,
  input  logic [255:0]  rx1_data,
  input  logic [5:0]    rx1_bytes,
  input  logic          rx1_sop,
  input  logic          rx1_eop,
  input  logic          rx1_err,
  input  logic [2:0]    rx1_prof,
  output logic          tx1_valid,
  input  logic          tx1_ready,
  output logic [255:0]  tx1_data,
  output logic [5:0]    tx1_bytes,
  output logic          tx1_sop,
  output logic          tx1_eop,
  output logic          tx1_err,
  output logic          st1_valid,
  output logic          st1_dup,
  input  logic          rx2_valid,
  output logic          rx2_ready,
  input  logic [255:0]  rx2_data,
  input  logic [5:0]    rx2_bytes,
  input  logic          rx2_sop,
  input  logic          rx2_eop,
  input  logic          rx2_err,
  input  logic [2:0]    rx2_prof,
  output logic          tx2_valid,
  input  logic          tx2_ready,
  output logic [255:0]  tx2_data,
  output logic [5:0]    tx2_bytes,
  output logic          tx2_sop,
  output logic          tx2_eop,
  output logic          tx2_err,
  output logic          st2_valid,
  output logic          st2_dup,
  input  logic          rx3_valid,
  output logic          rx3_ready,
  input  logic [255:0]  rx3_data,
  input  logic [5:0]    rx3_bytes,
  input  logic          rx3_sop,
  input  logic          rx3_eop,
  input  logic          rx3_err,
  input  logic [2:0]    rx3_prof,
  output logic          tx3_valid,
  input  logic          tx3_ready,
  output logic [255:0]  tx3_data,
  output logic [5:0]    tx3_bytes,
  output logic          tx3_sop,
  output logic          tx3_eop,
  output logic          tx3_err,
  output logic          st3_valid,
  output logic          st3_dup,
  input  logic          rx4_valid,
  output logic          rx4_ready,
  input  logic [255:0]  rx4_data,
  input  logic [5:0]    rx4_bytes,
  input  logic          rx4_sop,
  input  logic          rx4_eop,
  input  logic          rx4_err,
  input  logic [2:0]    rx4_prof,
  output logic          tx4_valid,
  input  logic          tx4_ready,
  output logic [255:0]  tx4_data,
  output logic [5:0]    tx4_bytes,
  output logic          tx4_sop,
  output logic          tx4_eop,
  output logic          tx4_err,
  output logic          st4_valid,
  output logic          st4_dup,
  input  logic          rx5_valid,
  output logic          rx5_ready,
  input  logic [255:0]  rx5_data,
  input  logic [5:0]    rx5_bytes,
  input  logic          rx5_sop,
  input  logic          rx5_eop,
  input  logic          rx5_err,
  input  logic [2:0]    rx5_prof,
  output logic          tx5_valid,
  input  logic          tx5_ready,
  output logic [255:0]  tx5_data,
  output logic [5:0]    tx5_bytes,
  output logic          tx5_sop,
  output logic          tx5_eop,
  output logic          tx5_err,
  output logic          st5_valid,
  output logic          st5_dup,
  input  logic          rx6_valid,
  output logic          rx6_ready,
  input  logic [255:0]  rx6_data,
  input  logic [5:0]    rx6_bytes,
  input  logic          rx6_sop,
  input  logic          rx6_eop,
  input  logic          rx6_err,
  input  logic [2:0]    rx6_prof,
  output logic          tx6_valid,
  input  logic          tx6_ready,
  output logic [255:0]  tx6_data,
  output logic [5:0]    tx6_bytes,
  output logic          tx6_sop,
  output logic          tx6_eop,
  output logic          tx6_err,
  output logic          st6_valid,
  output logic          st6_dup,
  input  logic          rx7_valid,
  output logic          rx7_ready,
  input  logic [255:0]  rx7_data,
  input  logic [5:0]    rx7_bytes,
  input  logic          rx7_sop,
  input  logic          rx7_eop,
  input  logic          rx7_err,
  input  logic [2:0]    rx7_prof,
  output logic          tx7_valid,
  input  logic          tx7_ready,
  output logic [255:0]  tx7_data,
  output logic [5:0]    tx7_bytes,
  output logic          tx7_sop,
  output logic          tx7_eop,
  output logic          tx7_err,
  output logic          st7_valid,
  output logic          st7_dup,
  input  logic [551:0]  rep_in,
  output logic [551:0]  rep_out,
  input  logic          ring_in_valid,
  output logic          ring_in_ready,
  input  logic [63:0]   ring_in_data,
  output logic          ring_out_valid,
  input  logic          ring_out_ready,
  output logic [63:0]   ring_out_data,
  input  logic [5:0]    ring_id,
  input  logic          scan_en,
  input  logic [135:0]  scan_in,
  output logic [135:0]  scan_out
);


  localparam int REP_BITS = 552;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic [NUM_SLICES-1:0] slice_srst_n;
  logic                  core_reset;
  logic                  ring_reset;
  logic                  agent_reset;

  ddp_reset_sync u_resets (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .ring_rst_n   (ring_rst_n),
    .slice_srst_n (slice_srst_n),
    .core_reset   (core_reset),
    .ring_reset   (ring_reset),
    .agent_reset  (agent_reset)
  );

  // ==========================================================================
  // Replication bus
  // ==========================================================================

  logic [REP_BITS-1:0] rep_middle;

  ddp_replication_pipe #(
    .WIDTH (REP_BITS)
  ) u_rep_west (
    .clk      (clk),
    .data_in  (rep_in),
    .data_out (rep_middle)
  );

  ddp_replication_pipe #(
    .WIDTH (REP_BITS)
  ) u_rep_east (
    .clk      (clk),
    .data_in  (rep_middle),
    .data_out (rep_out)
  );

  // ==========================================================================
  // Request crossbar and allocator
  // ==========================================================================

  logic [NUM_SLICES-1:0]                       lq_valid;
  logic [NUM_SLICES-1:0][LQ_BITS-1:0]          lq_data;
  logic [NUM_SLICES-1:0]                       lq_ready;
  logic [NUM_SLICES-1:0]                       lk_valid;
  logic [NUM_SLICES-1:0][LK_BITS-1:0]          lk_data;
  logic [NUM_SLICES-1:0]                       lk_credit;

  ddp_xbar u_xbar (
    .clk       (clk),
    .reset     (core_reset),
    .lq_valid  (lq_valid),
    .lq_data   (lq_data),
    .lq_ready  (lq_ready),
    .lk_valid  (lk_valid),
    .lk_data   (lk_data),
    .lk_credit (lk_credit)
  );

  // ==========================================================================
  // Verdict return
  // ==========================================================================

  logic [NUM_SLICES-1:0]                         vd_valid;
  logic [NUM_SLICES-1:0][VD_BITS-1:0]            vd_data;
  logic [NUM_SLICES-1:0][NUM_SLICES-1:0]         vr_valid;
  logic [NUM_SLICES-1:0][NUM_SLICES*VR_LANE-1:0] vr_data;

  ddp_verdict_return u_verdicts (
    .clk      (clk),
    .reset    (core_reset),
    .vd_valid (vd_valid),
    .vd_data  (vd_data),
    .vr_valid (vr_valid),
    .vr_data  (vr_data)
  );

  // ==========================================================================
  // Time base and spine registers
  // ==========================================================================

  logic [NUM_SLICES-1:0] slice_tick;
  logic [15:0]           tick_div;
  logic [TIME_BITS-1:0]  time_now;

  ddp_timebase u_timebase (
    .clk        (clk),
    .reset      (core_reset),
    .tick_div   (tick_div),
    .slice_tick (slice_tick),
    .time_now   (time_now)
  );

  // Unit NUM_SLICES of the configuration bus is the spine.
  logic [NUM_SLICES:0]           cfg_valid;
  logic [NUM_SLICES:0]           cfg_write;
  logic [NUM_SLICES:0][5:0]      cfg_addr;
  logic [NUM_SLICES:0][31:0]     cfg_wdata;
  logic [NUM_SLICES:0]           cfg_ack;
  logic [NUM_SLICES:0][31:0]     cfg_rdata;

  ddp_spine_regs u_spine_regs (
    .clk       (clk),
    .reset     (core_reset),
    .cfg_valid (cfg_valid[NUM_SLICES]),
    .cfg_write (cfg_write[NUM_SLICES]),
    .cfg_addr  (cfg_addr[NUM_SLICES]),
    .cfg_wdata (cfg_wdata[NUM_SLICES]),
    .cfg_rdata (cfg_rdata[NUM_SLICES]),
    .cfg_ack   (cfg_ack[NUM_SLICES]),
    .tick_div  (tick_div),
    .time_now  (time_now)
  );

  // ==========================================================================
  // Ring node
  // ==========================================================================

  ddp_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .clk            (clk),
    .agent_reset    (agent_reset),
    .core_reset     (core_reset),
    .ring_id        (ring_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The flow stitches the top's own chains 128 to 135.
  assign scan_out[135:128] = '0;

  // ==========================================================================
  // Slices
  // ==========================================================================

  ddp_slice u_slice_0 (
    .clk       (clk),
    .srst_n    (slice_srst_n[0]),
    .rx_valid  (rx0_valid),
    .rx_ready  (rx0_ready),
    .rx_data   (rx0_data),
    .rx_bytes  (rx0_bytes),
    .rx_sop    (rx0_sop),
    .rx_eop    (rx0_eop),
    .rx_err    (rx0_err),
    .rx_prof   (rx0_prof),
    .tx_valid  (tx0_valid),
    .tx_ready  (tx0_ready),
    .tx_data   (tx0_data),
    .tx_bytes  (tx0_bytes),
    .tx_sop    (tx0_sop),
    .tx_eop    (tx0_eop),
    .tx_err    (tx0_err),
    .st_valid  (st0_valid),
    .st_dup    (st0_dup),
    .lq_valid  (lq_valid[0]),
    .lq_ready  (lq_ready[0]),
    .lq_data   (lq_data[0]),
    .lk_valid  (lk_valid[0]),
    .lk_data   (lk_data[0]),
    .lk_credit (lk_credit[0]),
    .vd_valid  (vd_valid[0]),
    .vd_data   (vd_data[0]),
    .vr_valid  (vr_valid[0]),
    .vr_data   (vr_data[0]),
    .cfg_valid (cfg_valid[0]),
    .cfg_write (cfg_write[0]),
    .cfg_addr  (cfg_addr[0]),
    .cfg_wdata (cfg_wdata[0]),
    .cfg_rdata (cfg_rdata[0]),
    .cfg_ack   (cfg_ack[0]),
    .ts_tick   (slice_tick[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:0]),
    .scan_out  (scan_out[15:0])
  );

  ddp_slice u_slice_1 (
    .clk       (clk),
    .srst_n    (slice_srst_n[1]),
    .rx_valid  (rx1_valid),
    .rx_ready  (rx1_ready),
    .rx_data   (rx1_data),
    .rx_bytes  (rx1_bytes),
    .rx_sop    (rx1_sop),
    .rx_eop    (rx1_eop),
    .rx_err    (rx1_err),
    .rx_prof   (rx1_prof),
    .tx_valid  (tx1_valid),
    .tx_ready  (tx1_ready),
    .tx_data   (tx1_data),
    .tx_bytes  (tx1_bytes),
    .tx_sop    (tx1_sop),
    .tx_eop    (tx1_eop),
    .tx_err    (tx1_err),
    .st_valid  (st1_valid),
    .st_dup    (st1_dup),
    .lq_valid  (lq_valid[1]),
    .lq_ready  (lq_ready[1]),
    .lq_data   (lq_data[1]),
    .lk_valid  (lk_valid[1]),
    .lk_data   (lk_data[1]),
    .lk_credit (lk_credit[1]),
    .vd_valid  (vd_valid[1]),
    .vd_data   (vd_data[1]),
    .vr_valid  (vr_valid[1]),
    .vr_data   (vr_data[1]),
    .cfg_valid (cfg_valid[1]),
    .cfg_write (cfg_write[1]),
    .cfg_addr  (cfg_addr[1]),
    .cfg_wdata (cfg_wdata[1]),
    .cfg_rdata (cfg_rdata[1]),
    .cfg_ack   (cfg_ack[1]),
    .ts_tick   (slice_tick[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:16]),
    .scan_out  (scan_out[31:16])
  );

  ddp_slice u_slice_2 (
    .clk       (clk),
    .srst_n    (slice_srst_n[2]),
    .rx_valid  (rx2_valid),
    .rx_ready  (rx2_ready),
    .rx_data   (rx2_data),
    .rx_bytes  (rx2_bytes),
    .rx_sop    (rx2_sop),
    .rx_eop    (rx2_eop),
    .rx_err    (rx2_err),
    .rx_prof   (rx2_prof),
    .tx_valid  (tx2_valid),
    .tx_ready  (tx2_ready),
    .tx_data   (tx2_data),
    .tx_bytes  (tx2_bytes),
    .tx_sop    (tx2_sop),
    .tx_eop    (tx2_eop),
    .tx_err    (tx2_err),
    .st_valid  (st2_valid),
    .st_dup    (st2_dup),
    .lq_valid  (lq_valid[2]),
    .lq_ready  (lq_ready[2]),
    .lq_data   (lq_data[2]),
    .lk_valid  (lk_valid[2]),
    .lk_data   (lk_data[2]),
    .lk_credit (lk_credit[2]),
    .vd_valid  (vd_valid[2]),
    .vd_data   (vd_data[2]),
    .vr_valid  (vr_valid[2]),
    .vr_data   (vr_data[2]),
    .cfg_valid (cfg_valid[2]),
    .cfg_write (cfg_write[2]),
    .cfg_addr  (cfg_addr[2]),
    .cfg_wdata (cfg_wdata[2]),
    .cfg_rdata (cfg_rdata[2]),
    .cfg_ack   (cfg_ack[2]),
    .ts_tick   (slice_tick[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[47:32]),
    .scan_out  (scan_out[47:32])
  );

  ddp_slice u_slice_3 (
    .clk       (clk),
    .srst_n    (slice_srst_n[3]),
    .rx_valid  (rx3_valid),
    .rx_ready  (rx3_ready),
    .rx_data   (rx3_data),
    .rx_bytes  (rx3_bytes),
    .rx_sop    (rx3_sop),
    .rx_eop    (rx3_eop),
    .rx_err    (rx3_err),
    .rx_prof   (rx3_prof),
    .tx_valid  (tx3_valid),
    .tx_ready  (tx3_ready),
    .tx_data   (tx3_data),
    .tx_bytes  (tx3_bytes),
    .tx_sop    (tx3_sop),
    .tx_eop    (tx3_eop),
    .tx_err    (tx3_err),
    .st_valid  (st3_valid),
    .st_dup    (st3_dup),
    .lq_valid  (lq_valid[3]),
    .lq_ready  (lq_ready[3]),
    .lq_data   (lq_data[3]),
    .lk_valid  (lk_valid[3]),
    .lk_data   (lk_data[3]),
    .lk_credit (lk_credit[3]),
    .vd_valid  (vd_valid[3]),
    .vd_data   (vd_data[3]),
    .vr_valid  (vr_valid[3]),
    .vr_data   (vr_data[3]),
    .cfg_valid (cfg_valid[3]),
    .cfg_write (cfg_write[3]),
    .cfg_addr  (cfg_addr[3]),
    .cfg_wdata (cfg_wdata[3]),
    .cfg_rdata (cfg_rdata[3]),
    .cfg_ack   (cfg_ack[3]),
    .ts_tick   (slice_tick[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[63:48]),
    .scan_out  (scan_out[63:48])
  );

  ddp_slice u_slice_4 (
    .clk       (clk),
    .srst_n    (slice_srst_n[4]),
    .rx_valid  (rx4_valid),
    .rx_ready  (rx4_ready),
    .rx_data   (rx4_data),
    .rx_bytes  (rx4_bytes),
    .rx_sop    (rx4_sop),
    .rx_eop    (rx4_eop),
    .rx_err    (rx4_err),
    .rx_prof   (rx4_prof),
    .tx_valid  (tx4_valid),
    .tx_ready  (tx4_ready),
    .tx_data   (tx4_data),
    .tx_bytes  (tx4_bytes),
    .tx_sop    (tx4_sop),
    .tx_eop    (tx4_eop),
    .tx_err    (tx4_err),
    .st_valid  (st4_valid),
    .st_dup    (st4_dup),
    .lq_valid  (lq_valid[4]),
    .lq_ready  (lq_ready[4]),
    .lq_data   (lq_data[4]),
    .lk_valid  (lk_valid[4]),
    .lk_data   (lk_data[4]),
    .lk_credit (lk_credit[4]),
    .vd_valid  (vd_valid[4]),
    .vd_data   (vd_data[4]),
    .vr_valid  (vr_valid[4]),
    .vr_data   (vr_data[4]),
    .cfg_valid (cfg_valid[4]),
    .cfg_write (cfg_write[4]),
    .cfg_addr  (cfg_addr[4]),
    .cfg_wdata (cfg_wdata[4]),
    .cfg_rdata (cfg_rdata[4]),
    .cfg_ack   (cfg_ack[4]),
    .ts_tick   (slice_tick[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[79:64]),
    .scan_out  (scan_out[79:64])
  );

  ddp_slice u_slice_5 (
    .clk       (clk),
    .srst_n    (slice_srst_n[5]),
    .rx_valid  (rx5_valid),
    .rx_ready  (rx5_ready),
    .rx_data   (rx5_data),
    .rx_bytes  (rx5_bytes),
    .rx_sop    (rx5_sop),
    .rx_eop    (rx5_eop),
    .rx_err    (rx5_err),
    .rx_prof   (rx5_prof),
    .tx_valid  (tx5_valid),
    .tx_ready  (tx5_ready),
    .tx_data   (tx5_data),
    .tx_bytes  (tx5_bytes),
    .tx_sop    (tx5_sop),
    .tx_eop    (tx5_eop),
    .tx_err    (tx5_err),
    .st_valid  (st5_valid),
    .st_dup    (st5_dup),
    .lq_valid  (lq_valid[5]),
    .lq_ready  (lq_ready[5]),
    .lq_data   (lq_data[5]),
    .lk_valid  (lk_valid[5]),
    .lk_data   (lk_data[5]),
    .lk_credit (lk_credit[5]),
    .vd_valid  (vd_valid[5]),
    .vd_data   (vd_data[5]),
    .vr_valid  (vr_valid[5]),
    .vr_data   (vr_data[5]),
    .cfg_valid (cfg_valid[5]),
    .cfg_write (cfg_write[5]),
    .cfg_addr  (cfg_addr[5]),
    .cfg_wdata (cfg_wdata[5]),
    .cfg_rdata (cfg_rdata[5]),
    .cfg_ack   (cfg_ack[5]),
    .ts_tick   (slice_tick[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[95:80]),
    .scan_out  (scan_out[95:80])
  );

  ddp_slice u_slice_6 (
    .clk       (clk),
    .srst_n    (slice_srst_n[6]),
    .rx_valid  (rx6_valid),
    .rx_ready  (rx6_ready),
    .rx_data   (rx6_data),
    .rx_bytes  (rx6_bytes),
    .rx_sop    (rx6_sop),
    .rx_eop    (rx6_eop),
    .rx_err    (rx6_err),
    .rx_prof   (rx6_prof),
    .tx_valid  (tx6_valid),
    .tx_ready  (tx6_ready),
    .tx_data   (tx6_data),
    .tx_bytes  (tx6_bytes),
    .tx_sop    (tx6_sop),
    .tx_eop    (tx6_eop),
    .tx_err    (tx6_err),
    .st_valid  (st6_valid),
    .st_dup    (st6_dup),
    .lq_valid  (lq_valid[6]),
    .lq_ready  (lq_ready[6]),
    .lq_data   (lq_data[6]),
    .lk_valid  (lk_valid[6]),
    .lk_data   (lk_data[6]),
    .lk_credit (lk_credit[6]),
    .vd_valid  (vd_valid[6]),
    .vd_data   (vd_data[6]),
    .vr_valid  (vr_valid[6]),
    .vr_data   (vr_data[6]),
    .cfg_valid (cfg_valid[6]),
    .cfg_write (cfg_write[6]),
    .cfg_addr  (cfg_addr[6]),
    .cfg_wdata (cfg_wdata[6]),
    .cfg_rdata (cfg_rdata[6]),
    .cfg_ack   (cfg_ack[6]),
    .ts_tick   (slice_tick[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[111:96]),
    .scan_out  (scan_out[111:96])
  );

  ddp_slice u_slice_7 (
    .clk       (clk),
    .srst_n    (slice_srst_n[7]),
    .rx_valid  (rx7_valid),
    .rx_ready  (rx7_ready),
    .rx_data   (rx7_data),
    .rx_bytes  (rx7_bytes),
    .rx_sop    (rx7_sop),
    .rx_eop    (rx7_eop),
    .rx_err    (rx7_err),
    .rx_prof   (rx7_prof),
    .tx_valid  (tx7_valid),
    .tx_ready  (tx7_ready),
    .tx_data   (tx7_data),
    .tx_bytes  (tx7_bytes),
    .tx_sop    (tx7_sop),
    .tx_eop    (tx7_eop),
    .tx_err    (tx7_err),
    .st_valid  (st7_valid),
    .st_dup    (st7_dup),
    .lq_valid  (lq_valid[7]),
    .lq_ready  (lq_ready[7]),
    .lq_data   (lq_data[7]),
    .lk_valid  (lk_valid[7]),
    .lk_data   (lk_data[7]),
    .lk_credit (lk_credit[7]),
    .vd_valid  (vd_valid[7]),
    .vd_data   (vd_data[7]),
    .vr_valid  (vr_valid[7]),
    .vr_data   (vr_data[7]),
    .cfg_valid (cfg_valid[7]),
    .cfg_write (cfg_write[7]),
    .cfg_addr  (cfg_addr[7]),
    .cfg_wdata (cfg_wdata[7]),
    .cfg_rdata (cfg_rdata[7]),
    .cfg_ack   (cfg_ack[7]),
    .ts_tick   (slice_tick[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[127:112]),
    .scan_out  (scan_out[127:112])
  );

endmodule
