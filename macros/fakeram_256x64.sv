// ============================================================================
// fakeram_256x64.sv  Simulation model of the 256x64 single-port macro
// ============================================================================

// The kit's model ORs write data into the stored word. This one writes the
// whole word, as the macro does, so that table clears read back as zero.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
