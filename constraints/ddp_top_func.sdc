# ============================================================================
# ddp_top_func.sdc  Top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional mode, so every scan mux selects its data input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# Scan ports carry no test data in functional mode, so they keep 100 ps
# outside the block and leave the rest of the cycle to the chains' runs
# along the band.
set scan_port_delay 100

# The flow reads a copy of this file from its results folder and then names
# the constraints folder in DDP_CONSTRAINTS.
set constraints_dir [file dirname [info script]]
if {[info exists ::env(DDP_CONSTRAINTS)]} {
  set constraints_dir $::env(DDP_CONSTRAINTS)
}
source [file join $constraints_dir ddp_top_interfaces.sdc]
