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
set_case_analysis 1 [get_ports scan_en]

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
