// ============================================================================
// ddp_xbar_fifo.sv  Three-entry request FIFO of one source slice
// ============================================================================

module ddp_xbar_fifo
  import ddp_pkg::*;
#(
  parameter int SOURCE = 0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  lq_valid,
  input  logic [LQ_BITS-1:0]    lq_data,
  output logic                  lq_ready,
  input  logic                  pop,
  output logic [NUM_SLICES-1:0] head_request,
  output logic [LK_BITS-1:0]    head_lookup
);

  localparam int DEPTH        = 3;
  localparam int PAYLOAD_BITS = LQ_BITS - SHARD_BITS;

  // pop comes from a grant register, one cycle after the grant, so the head
  // stays one cycle longer than in a FIFO popped at the grant. The third
  // entry takes that cycle, and lq_ready rises while one entry is held, so a
  // slice can still send a request in every other cycle.
  logic [DEPTH-1:0]            occupied;
  logic [DEPTH-1:0]            write_select;
  logic [DEPTH-1:0]            read_select;
  logic [PAYLOAD_BITS-1:0]     payload [DEPTH];
  logic [NUM_SLICES-1:0]       target  [DEPTH];
  logic [NUM_SLICES-1:0]       incoming_target;
  logic [DEPTH-1:0]            occupied_next;
  logic [DEPTH-1:0]            read_next;
  logic [NUM_SLICES-1:0]       request_next;
  logic [PAYLOAD_BITS-1:0]     head_payload;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // A free entry takes lq_data in every cycle, so lq_valid from the far
  // slice drives only the pointers and the flags below. The launch rule keeps
  // the entry at write_select free whenever a request arrives.
  assign incoming_target = NUM_SLICES'(1) << lq_data[LQ_BITS-1 -: SHARD_BITS];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!occupied[entry]) begin
        payload[entry] <= lq_data[PAYLOAD_BITS-1:0];
        target[entry]  <= incoming_target;
      end
    end
  end

  // ==========================================================================
  // Pointers and flags
  // ==========================================================================

  // Both pointers are one-hot and turn by one entry per push or pop.
  assign occupied_next = (occupied & ~({DEPTH{pop}} & read_select)) | ({DEPTH{lq_valid}} & write_select);
  assign read_next     = pop ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;

  // The arbiters start from a register that holds the decoded shard of the
  // next head, so their requests come straight from flops.
  always_comb begin
    request_next = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      request_next = request_next
                   | ({NUM_SLICES{read_next[entry] & occupied[entry]}} & target[entry])
                   | ({NUM_SLICES{read_next[entry] & ~occupied[entry] & occupied_next[entry]}} & incoming_target);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied     <= '0;
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      head_request <= '0;
      lq_ready     <= 1'b0;
    end else begin
      occupied     <= occupied_next;
      read_select  <= read_next;
      head_request <= request_next;
      lq_ready     <= (occupied_next & (occupied_next - 1'b1)) == '0;
      if (lq_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  always_comb begin
    head_payload = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_payload = head_payload | ({PAYLOAD_BITS{read_select[entry]}} & payload[entry]);
    end
  end

  assign head_lookup = {SHARD_BITS'(SOURCE), head_payload};

endmodule
