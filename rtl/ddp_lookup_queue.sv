// ============================================================================
// ddp_lookup_queue.sv  Small first-in first-out queue
// ============================================================================

module ddp_lookup_queue #(
  parameter int WIDTH        = 63,
  parameter int POINTER_BITS = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             full
);

  localparam int DEPTH = 1 << POINTER_BITS;

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    storage_clk;
  logic                    do_push;
  logic                    do_pop;

  assign empty   = (count == '0);
  assign full    = (count == DEPTH[POINTER_BITS:0]);
  assign do_push = push & ~full;
  assign do_pop  = pop & ~empty;

  // ==========================================================================
  // Storage
  // ==========================================================================

  ddp_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (do_push | reset),
    .test_enable (test_enable),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (do_push) begin
      storage[write_pointer] <= push_data;
    end
  end

  assign head_data = storage[read_pointer];

  // ==========================================================================
  // Pointers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (do_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (do_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (do_push & ~do_pop) begin
        count <= count + 1'b1;
      end else if (do_pop & ~do_push) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
