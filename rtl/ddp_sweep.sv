// ============================================================================
// ddp_sweep.sv  Clears expired table entries in write slots
// ============================================================================

module ddp_sweep (
  input  logic            clk,
  input  logic            reset,

  // Write slot and the lookup write in it
  input  logic            write_slot,
  input  logic [7:0]      write_ways,
  input  logic [7:0]      write_set,

  // Macro outputs in the read slot after a sweep read
  input  logic [7:0]      entry_valid,
  input  logic [7:0]      entry_live,

  // Macro controls for the write slot
  output logic [7:0]      read_enable,
  output logic [7:0]      clear_enable,
  output logic [7:0][7:0] address,

  // Way that a lookup insert avoids when it can
  output logic            skip_valid,
  output logic [2:0]      skip_way
);

  // Every way has its own set pointer, so a way that lookups keep writing
  // holds up only itself. A pass ends when all eight pointers have wrapped.
  logic [7:0][7:0] pointer;
  logic [7:0]      done;
  logic [7:0]      pending;
  logic [7:0]      inflight;
  logic [7:0]      expired;

  logic [7:0]      found;
  logic [7:0]      owed;
  logic [7:0]      cancel;
  logic [7:0]      advance;
  logic [7:0]      clear_pick;
  logic [7:0]      read_pick;
  logic [7:0]      clear_candidates;
  logic [7:0]      read_candidates;
  logic            pass_end;

  // ==========================================================================
  // Read result
  // ==========================================================================

  // The live compare on the macro outputs takes most of the read slot, so
  // its result is registered and judged in the next write slot. A way stays
  // in flight from its read until that judgement.
  always_ff @(posedge clk) begin
    expired <= entry_valid & ~entry_live;
  end

  // ==========================================================================
  // Choices in a write slot
  // ==========================================================================

  // An insert into the entry in the judging slot cancels the clear just as
  // it does while the clear is pending.
  assign found = inflight & expired;
  assign owed  = pending | found;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      cancel[w] = owed[w] & write_ways[w] & (write_set == pointer[w]);
    end
  end

  assign clear_candidates = owed & ~write_ways;
  assign clear_pick       = clear_candidates & (~clear_candidates + 8'd1);
  assign read_candidates  = ~done & ~pending & ~inflight & ~write_ways;
  assign read_pick        = read_candidates & (~read_candidates + 8'd1);
  assign advance          = cancel | clear_pick | (inflight & ~expired);

  assign clear_enable = write_slot ? clear_pick : 8'd0;
  assign read_enable  = write_slot ? read_pick : 8'd0;
  assign address      = pointer;

  assign pass_end = (&done) & ~(|pending) & ~(|inflight);

  // ==========================================================================
  // Lookup skip way
  // ==========================================================================

  always_comb begin
    skip_valid = 1'b0;
    skip_way   = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (pending[w] | ~done[w]) begin
        skip_valid = 1'b1;
        skip_way   = 3'(w);
      end
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer  <= '0;
      done     <= '0;
      pending  <= '0;
      inflight <= '0;
    end else if (write_slot) begin
      for (int w = 0; w < 8; w++) begin
        if (advance[w]) begin
          pending[w] <= 1'b0;
          pointer[w] <= pointer[w] + 8'd1;
          if (pointer[w] == 8'hFF) begin
            done[w] <= 1'b1;
          end
        end else if (found[w]) begin
          pending[w] <= 1'b1;
        end
      end
      inflight <= read_pick;
    end else if (pass_end) begin
      done <= '0;
    end
  end

endmodule
