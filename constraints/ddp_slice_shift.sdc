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
# scan flop takes SI. The constant goes on the scan flops' SE pins rather
# than on the scan_en port, which also drives the SE pins of the 43 clock
# gates: OpenSTA passes no rising edge through an ICG cell whose SE is held
# at 1, and with the port held, 4,213 of the slice's 7,230 registers had no
# clock arrival in a plain OpenSTA session on S9h. The gate's rising clock
# arc (CLK to GCLK) has no condition, so with SE left free the gated
# registers get the same clock as through an open gate. scan_en drives no
# other pin, and takes the scan ports' budget below, towards the gates.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] \
                       -filter "lib_pin_name == SE"]

# ----------------------------------------------------------------------------
# Derates, environment and port budgets
# ----------------------------------------------------------------------------
source constraints/ddp_slice_interfaces.sdc

# scan_en reaches the clock gates' SE pins as data (setup and hold of the
# gate), with the scan ports' budget.
set_input_delay {*}$outside -max 450 [get_ports scan_en]
set_input_delay {*}$outside -min   0 [get_ports scan_en]
