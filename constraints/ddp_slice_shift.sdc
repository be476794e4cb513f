# ============================================================================
# ddp_slice_shift.sdc  Slice scan shift mode, 100 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds the test enable high: every clock gate is open and every
# scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates, environment and port budgets
# ----------------------------------------------------------------------------
source constraints/ddp_slice_interfaces.sdc
