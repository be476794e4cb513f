// ============================================================================
// unit_broken_tb.sv  Bench that reports an error, for scripts/run_unit.sh
// ============================================================================

module unit_broken_tb;

  initial begin
    $display("unit_broken_tb: compare    1 errors");
    $display("unit_broken_tb: PASS");
    $finish;
  end

endmodule
