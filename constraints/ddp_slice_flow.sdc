# ============================================================================
# ddp_slice_flow.sdc  Slice constraints for implementation, test enable free
# ============================================================================

# The flow times both modes at once: functional paths at 1.0 GHz and the
# shift paths between scan flops, which then get their hold repair. The
# test enable is left free so that its net is buffered like any other.
# Sign-off reads the mode files, which hold it by case analysis.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates, environment and port budgets
# ----------------------------------------------------------------------------
source constraints/ddp_slice_interfaces.sdc

# ----------------------------------------------------------------------------
# Test enable
# ----------------------------------------------------------------------------
# A static level in either mode, so it is given no outside delay. Its
# buffer tree to every SE pin then stays timed without driving the setup
# repair on paths that never switch in operation.
set_input_delay {*}$outside -max   0 [get_ports scan_en]
set_input_delay {*}$outside -min   0 [get_ports scan_en]
