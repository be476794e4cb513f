// ============================================================================
// ddp_sync.sv  Two-flop level synchronizer
// ============================================================================

module ddp_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic async_in,
  output logic sync_out
);

  logic [1:0] sync_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sync_q <= {2{RESET_VALUE}};
    end else begin
      sync_q <= {sync_q[0], async_in};
    end
  end

  assign sync_out = sync_q[1];

endmodule
