// ============================================================================
// spine_ring_tb.sv  Ring node, register access and resets
// ============================================================================

module spine_ring_tb;
  import ddp_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [5:0] RING_ID  = 6'd9;
  localparam logic [5:0] HOST_ID  = 6'd1;
  localparam int         RESPONSE_TIMEOUT_NS = 400;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [NUM_SLICES-1:0]       slice_srst_n;
  logic                        core_reset;
  logic                        ring_reset;
  logic                        agent_reset;
  logic                        ring_in_valid;
  logic                        ring_in_ready;
  logic [63:0]                 ring_in_data;
  logic                        ring_out_valid;
  logic                        ring_out_ready;
  logic [63:0]                 ring_out_data;
  logic [NUM_SLICES:0]         cfg_valid;
  logic [NUM_SLICES:0]         cfg_write;
  logic [NUM_SLICES:0][5:0]    cfg_addr;
  logic [NUM_SLICES:0][31:0]   cfg_wdata;
  logic [NUM_SLICES:0]         cfg_ack;
  logic [NUM_SLICES:0][31:0]   cfg_rdata;
  logic [15:0]                 tick_div;
  logic [NUM_SLICES-1:0]       slice_tick;
  logic [TIME_BITS-1:0]        time_now;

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

  ddp_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .clk            (clk),
    .agent_reset    (agent_reset),
    .core_reset     (core_reset),
    .ring_id        (RING_ID),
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

  ddp_timebase u_timebase (
    .clk        (clk),
    .reset      (core_reset),
    .tick_div   (tick_div),
    .slice_tick (slice_tick),
    .time_now   (time_now)
  );

  // ==========================================================================
  // Slice register models
  // ==========================================================================

  // Port registers, a reset from the registered srst_n, and cfg_ack two
  // cycles after cfg_valid, as the slice has them.
  logic [NUM_SLICES-1:0] slice_reset;
  logic [NUM_SLICES-1:0] slice_cfg_valid;
  logic [NUM_SLICES-1:0] slice_cfg_write;
  logic [5:0]            slice_cfg_addr  [NUM_SLICES];
  logic [31:0]           slice_cfg_wdata [NUM_SLICES];
  logic [31:0]           slice_regs [NUM_SLICES][64];

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      slice_reset[slice] <= !slice_srst_n[slice];
      if (slice_reset[slice]) begin
        slice_cfg_valid[slice] <= 1'b0;
        cfg_ack[slice]         <= 1'b0;
        for (int word = 0; word < 64; word++) begin
          slice_regs[slice][word] <= word == 0 ? 32'h0000_7FFF : 32'd0;
        end
      end else begin
        slice_cfg_valid[slice] <= cfg_valid[slice];
        slice_cfg_write[slice] <= cfg_write[slice];
        slice_cfg_addr[slice]  <= cfg_addr[slice];
        slice_cfg_wdata[slice] <= cfg_wdata[slice];
        cfg_ack[slice]         <= slice_cfg_valid[slice];
        if (slice_cfg_valid[slice]) begin
          if (slice_cfg_write[slice]) begin
            slice_regs[slice][slice_cfg_addr[slice]] <= slice_cfg_wdata[slice];
            cfg_rdata[slice]                         <= 32'd0;
          end else begin
            cfg_rdata[slice] <= slice_regs[slice][slice_cfg_addr[slice]];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Ring driver and monitor
  // ==========================================================================

  int errors;

  task automatic fail(input string text);
    errors++;
    if (errors < 30) begin
      $display("spine_ring_tb: %0t: %s", $time, text);
    end
  endtask

  function automatic logic [63:0] flit(input logic [5:0] destination, input logic [1:0] kind,
                                       input logic [5:0] source, input logic [1:0] status,
                                       input logic [15:0] address, input logic [31:0] data);
    return {destination, kind, source, status, address, data};
  endfunction

  logic [63:0] received [$];
  int          out_ready_percent;
  logic        ring_reset_q;

  // The bench drives on the falling edge of ring_clk to stay clear of the
  // design's rising edge.
  always @(negedge ring_clk) begin
    ring_out_ready = $urandom_range(99) < out_ready_percent;
  end

  // The synchronous reset clears the port flops one edge after it is seen.
  always @(posedge ring_clk) begin
    ring_reset_q <= ring_reset;
    if (ring_out_valid && ring_out_ready) begin
      received.push_back(ring_out_data);
    end
    if (ring_reset && ring_reset_q && (ring_in_ready || ring_out_valid)) begin
      fail("ring port active while the ring side is in reset");
    end
  end

  task automatic send(input logic [63:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = data;
    while (!ring_in_ready) begin
      @(negedge ring_clk);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic wait_flit(output logic [63:0] data, output logic timed_out);
    realtime start;
    start     = $realtime;
    timed_out = 1'b0;
    while (received.size() == 0 && $realtime - start < RESPONSE_TIMEOUT_NS) begin
      @(posedge ring_clk);
    end
    if (received.size() == 0) begin
      timed_out = 1'b1;
      data      = '0;
    end else begin
      data = received.pop_front();
    end
  endtask

  // One access and its response. The response fields are checked here,
  // the status and data are returned.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] read_data);
    logic [63:0] response;
    logic        timed_out;
    send(flit(RING_ID, write ? 2'd1 : 2'd0, HOST_ID, 2'd0, address, data));
    wait_flit(response, timed_out);
    if (timed_out) begin
      fail($sformatf("no response to the access at %h", address));
      status    = 2'd3;
      read_data = '0;
    end else begin
      if (response[63:58] != HOST_ID || response[57:56] != 2'd2 || response[55:50] != RING_ID
          || response[47:32] != address) begin
        fail($sformatf("bad response header %h", response));
      end
      status    = response[49:48];
      read_data = response[31:0];
    end
  endtask

  task automatic expect_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                               input logic [1:0] want_status, input logic [31:0] want_data);
    logic [1:0]  status;
    logic [31:0] read_data;
    access(write, address, data, status, read_data);
    if (status != want_status || read_data != want_data) begin
      fail($sformatf("access %s %h: status %0d data %h, expected %0d %h", write ? "write" : "read",
                     address, status, read_data, want_status, want_data));
    end
  endtask

  // ==========================================================================
  // Reset helpers
  // ==========================================================================

  task automatic core_reset_pulse(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.2 rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [1:0]  status;
    logic [31:0] read_data;
    logic [63:0] flits [$];
    logic [63:0] expected [$];
    logic [63:0] response;
    logic        timed_out;
    int          ring_cycles;
    int          core_cycles;
    int          ok_answers;
    int          reset_answers;
    int          issued_writes;
    logic [31:0] time_before;
    realtime     access_start;

    errors            = 0;
    out_ready_percent = 100;
    ring_in_valid     = 1'b0;
    ring_in_data      = '0;
    rst_n             = 1'b0;
    ring_rst_n        = 1'b0;

    // Power-up with both resets at their minimum lengths
    repeat (4) @(posedge ring_clk);
    #0.3;
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;

    ring_cycles = 0;
    while (!ring_in_ready) begin
      @(posedge ring_clk);
      ring_cycles++;
    end
    $display("spine_ring_tb: ring_in_ready %0d ring_clk edges after ring_rst_n rises", ring_cycles);

    // First access at once: the core is out of reset long before it arrives
    access_start = $realtime;
    expect_access(1'b0, 16'h0800, 32'd0, 2'd0, 32'd999);
    $display("spine_ring_tb: first access answered %0.1f ns after it was sent", $realtime - access_start);
    expect_access(1'b0, 16'h0300, 32'd0, 2'd0, 32'h0000_7FFF);

    // Core reset release as seen by the spine and the slices
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.2 rst_n = 1'b1;
    core_cycles = 0;
    while (core_reset || slice_reset[0]) begin
      @(posedge clk);
      core_cycles++;
    end
    $display("spine_ring_tb: spine and slices leave reset %0d clk edges after rst_n rises", core_cycles);

    // Accesses while the core is held in reset
    rst_n = 1'b0;
    expect_access(1'b0, 16'h0800, 32'd0, 2'd1, 32'd0);
    expect_access(1'b1, 16'h0408, 32'h5555_AAAA, 2'd1, 32'd0);
    expect_access(1'b1, 16'h0C08, 32'h5555_AAAA, 2'd2, 32'd0);
    #0.2 rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // Reads and writes to every unit
    for (int unit = 0; unit < NUM_SLICES; unit++) begin
      logic [31:0] value;
      value = $urandom;
      expect_access(1'b1, {4'd0, 4'(unit), 2'd0, 6'h08}, value, 2'd0, value);
      expect_access(1'b0, {4'd0, 4'(unit), 2'd0, 6'h08}, 32'd0, 2'd0, value);
      expect_access(1'b0, {4'hF, 4'(unit), 2'd3, 6'h08}, 32'd0, 2'd0, value);
    end
    expect_access(1'b1, 16'h0800, 32'hFFFF_0007, 2'd0, 32'hFFFF_0007);
    expect_access(1'b0, 16'h0800, 32'd0, 2'd0, 32'd7);
    // TIME_NOW steps every 8 cycles now, so the 20 ring cycles and one access
    // in between add about 33
    access(1'b0, 16'h0801, 32'd0, status, time_before);
    repeat (20) @(posedge ring_clk);
    access(1'b0, 16'h0801, 32'd0, status, read_data);
    if (status != 2'd0 || read_data - time_before < 32'd25 || read_data - time_before > 32'd45) begin
      fail($sformatf("TIME_NOW went from %0d to %0d", time_before, read_data));
    end
    for (int unit = 9; unit < 16; unit++) begin
      expect_access(1'b1, {4'd0, 4'(unit), 8'h00}, 32'h1234_5678, 2'd2, 32'd0);
    end

    // Pass-through in order, with accesses among the flits and back-pressure
    out_ready_percent = 40;
    for (int index = 0; index < 300; index++) begin
      logic [63:0] item;
      int          pick;
      pick = $urandom_range(9);
      item = {$urandom, $urandom};
      if (pick == 0) begin
        item = flit(RING_ID, 2'd0, HOST_ID, 2'd0, 16'h0800, 32'd0);
        expected.push_back(flit(HOST_ID, 2'd2, RING_ID, 2'd0, 16'h0800, 32'd7));
      end else if (pick == 1) begin
        item[63:58] = RING_ID;
        item[57:56] = 2'($urandom_range(2, 3));
        expected.push_back(item);
      end else begin
        if (item[63:58] == RING_ID) begin
          item[63:58] = RING_ID + 6'd1;
        end
        expected.push_back(item);
      end
      flits.push_back(item);
    end
    fork
      begin
        foreach (flits[index]) begin
          send(flits[index]);
        end
      end
    join
    repeat (200) @(posedge ring_clk);
    if (received.size() != expected.size()) begin
      fail($sformatf("pass-through: %0d flits out, %0d expected", received.size(), expected.size()));
    end
    foreach (expected[index]) begin
      if (index < received.size() && received[index] != expected[index]) begin
        fail($sformatf("pass-through flit %0d: %h, expected %h", index, received[index], expected[index]));
      end
    end
    received.delete();
    out_ready_percent = 100;

    // Core reset of minimum length in each clk cycle of a read and a write
    ok_answers    = 0;
    reset_answers = 0;
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < 70; offset++) begin
        logic [31:0] value;
        logic [15:0] address;
        address = 16'h0208;
        value   = $urandom;
        expect_access(1'b1, address, value, 2'd0, value);
        fork
          access(write[0], address, write ? ~value : 32'd0, status, read_data);
          begin
            @(posedge ring_clk);
            repeat (offset) @(posedge clk);
            core_reset_pulse(4);
          end
        join
        if (status == 2'd1 && read_data == 32'd0) begin
          reset_answers++;
        end else if (status == 2'd0 && write == 1 && read_data == ~value) begin
          ok_answers++;
        end else if (status == 2'd0 && write == 0 && (read_data == value || read_data == 32'd0)) begin
          ok_answers++;
        end else begin
          fail($sformatf("core reset at offset %0d: status %0d data %h", offset, status, read_data));
        end
        // An access in the first ring cycle after the reset ends
        access(1'b0, 16'h0800, 32'd0, status, read_data);
        if (!(status == 2'd0 && read_data == 32'd999) && !(status == 2'd1 && read_data == 32'd0)) begin
          fail($sformatf("access after core reset: status %0d data %h", status, read_data));
        end
      end
    end
    $display("spine_ring_tb: core reset sweep: %0d correct results, %0d status 1", ok_answers, reset_answers);

    // Ring reset of minimum length in mid-access: the access is dropped, the
    // core keeps its state, and a write that reached the bus completes.
    issued_writes = 0;
    for (int offset = 0; offset < 60; offset++) begin
      logic [31:0] value;
      logic        write_issued;
      value        = $urandom;
      write_issued = 1'b0;
      fork
        send(flit(RING_ID, 2'd1, HOST_ID, 2'd0, 16'h0508, value));
        begin
          @(posedge ring_clk);
          repeat (offset) begin
            @(posedge clk);
            if (cfg_valid[5]) begin
              write_issued = 1'b1;
            end
          end
          ring_rst_n = 1'b0;
          repeat (4) @(posedge ring_clk);
          #0.3 ring_rst_n = 1'b1;
        end
      join
      repeat (40) @(posedge ring_clk);
      received.delete();
      access(1'b0, 16'h0508, 32'd0, status, read_data);
      if (status != 2'd0) begin
        fail($sformatf("access after ring reset at offset %0d: status %0d", offset, status));
      end else if (write_issued && read_data != value) begin
        fail($sformatf("ring reset at offset %0d: issued write lost", offset));
      end
      if (write_issued) begin
        issued_writes++;
      end
    end
    $display("spine_ring_tb: ring reset sweep: 60 resets, %0d after the write reached the bus", issued_writes);

    if (errors == 0) begin
      $display("spine_ring_tb: PASS");
    end else begin
      $display("spine_ring_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("spine_ring_tb: FAIL (watchdog)");
    $finish;
  end

endmodule
