# ============================================================================
# ddp_top_views.sdc  Top constraints for writing its timing views
# ============================================================================

# The views are written in functional mode on the propagated trees. The
# clocks have no driving cell, since write_timing_model would count it into
# every arc. Clock uncertainty, derates, port budgets and exceptions are left
# to the chip, which applies them to the block's arcs as to its own paths,
# just as the slices' views leave theirs to the top.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# The crossings between the clocks stay inside the block, where its own
# constraints bound them, so they are cut here and leave no false hold
# misses in the session's report.
set_clock_groups -asynchronous -group clk -group ring_clk

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
# No input has a driving cell, since write_timing_model counts its delay
# into the pin's arcs and so shortens every hold constraint. The slow view
# times the inputs at a 150 ps transition and the others at a sharp 5 ps
# edge, so that setup and hold at the pins each take their worse case.
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) eq "slow"} {
  set_input_transition 150 [all_inputs -no_clocks]
} else {
  set_input_transition 5 [all_inputs -no_clocks]
}
set_load 10 [all_outputs]
