// ============================================================================
// ddp_xbar_arbiter.sv  Round-robin grant, credits and lookup register of a shard
// ============================================================================

module ddp_xbar_arbiter
  import ddp_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic [NUM_SLICES-1:0]              request,
  input  logic [NUM_SLICES-1:0][LK_BITS-1:0] head_lookup,
  output logic [NUM_SLICES-1:0]              grant_q,
  output logic                               lk_valid,
  output logic [LK_BITS-1:0]                 lk_data,
  input  logic                               lk_credit
);

  localparam int CREDITS = 4;

  logic                  granted;
  logic                  credit_q;
  logic [2:0]            credits;
  logic [NUM_SLICES-1:0] above;
  logic [NUM_SLICES-1:0] open_request;
  logic [NUM_SLICES-1:0] request_above;
  logic [NUM_SLICES-1:0] grant;

  // ==========================================================================
  // Credits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
      credits  <= 3'(CREDITS);
    end else begin
      credit_q <= lk_credit;
      case ({granted, credit_q})
        2'b10:   credits <= credits - 3'd1;
        2'b01:   credits <= credits + 3'd1;
        default: credits <= credits;
      endcase
    end
  end

  // ==========================================================================
  // Round-robin grant
  // ==========================================================================

  // The source FIFOs pop from grant_q, so a head granted in the last cycle
  // is still shown and must not be granted again.
  assign open_request = request & ~grant_q;

  // Sources above the last grant first, then from source 0.
  always_comb begin
    request_above = open_request & above;
    if (credits == 3'd0) begin
      grant = '0;
    end else if (request_above != '0) begin
      grant = request_above & (~request_above + 1'b1);
    end else begin
      grant = open_request & (~open_request + 1'b1);
    end
  end

  assign granted = grant != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      above <= '1;
    end else if (granted) begin
      above <= ~((grant << 1) - 1'b1);
    end
  end

  // ==========================================================================
  // Lookup register
  // ==========================================================================

  // The granted head goes into a register here, and the register alone
  // drives the wires to the shard slice. The same edge registers the grant
  // for the pops.
  logic [LK_BITS-1:0] lookup;

  always_comb begin
    lookup = '0;
    for (int source = 0; source < NUM_SLICES; source++) begin
      lookup = lookup | ({LK_BITS{grant[source]}} & head_lookup[source]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_q  <= '0;
      lk_valid <= 1'b0;
    end else begin
      grant_q  <= grant;
      lk_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    lk_data <= lookup;
  end

endmodule
