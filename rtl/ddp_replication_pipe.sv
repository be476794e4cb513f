// ============================================================================
// ddp_replication_pipe.sv  One register stage of the replication bus
// ============================================================================

module ddp_replication_pipe #(
  parameter int WIDTH = 552
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // No reset, because the bus carries no state of its own.
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
