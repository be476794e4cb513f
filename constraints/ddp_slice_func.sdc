# ============================================================================
# ddp_slice_func.sdc  Slice functional mode, 1.0 GHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the test enable low: clock gates follow their
# enables and the scan flops capture D.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates, environment and port budgets
# ----------------------------------------------------------------------------
source constraints/ddp_slice_interfaces.sdc
