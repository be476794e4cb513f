// ============================================================================
// ICGx1_ASAP7_75t_R.sv  Behavioural clock gate for RTL simulation
// ============================================================================

// Stands in for the kit cell in the project's own simulations: a latch that
// is open while the clock is low, ANDed with the clock.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
