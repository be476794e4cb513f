# ============================================================================
# ddp_top_shift.sdc  Top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds scan_en high, so every scan mux selects its chain input.
# The constant goes on the scan flops' SE pins rather than on the port:
# the port also drives each slice's scan_en, and in flat timing a constant
# 1 there reaches the SE pins of the slices' clock gates, through which
# OpenSTA then passes no rising edge (4,213 registers a slice lost their
# clock on S9h). The spine has no clock gate. The synthesized netlist,
# which the early sign-off run reads, has no scan flops yet, and there the
# port is held.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# Shift at 100 MHz gives the tester 4 ns on each side of the chains.
set scan_port_delay 4000

# The flow reads a copy of this file from its results folder and then names
# the constraints folder in DDP_CONSTRAINTS.
set constraints_dir [file dirname [info script]]
if {[info exists ::env(DDP_CONSTRAINTS)]} {
  set constraints_dir $::env(DDP_CONSTRAINTS)
}
source [file join $constraints_dir ddp_top_interfaces.sdc]

# scan_en reaches the slices' scan_en pins, and in flat timing their clock
# gates' SE pins, as data with the scan ports' budget.
set_input_delay {*}$core_clock -min 0                [get_ports scan_en]
set_input_delay {*}$core_clock -max $scan_port_delay [get_ports scan_en]
