# ============================================================================
# ddp_slice_views.sdc  Slice constraints for writing its timing views
# ============================================================================

# The views are written in functional mode on the propagated tree. The
# driving cell on clk is left out, since write_timing_model would count it
# into every arc. So are the clock uncertainty and the general derates,
# which the top applies to the slice's cells as to its own.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the test enable low.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
# The top derates every cell by 5%, the slice's views too. The typical-only
# SRAMs carry 10% in the slice, so they keep the remainder here
# (1.10 / 1.05 and 0.90 / 0.95).
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.947 $sram_cells
set_timing_derate -late  -cell_delay 1.048 $sram_cells

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
# The views give every input pin but clk this transition limit, which the
# top must keep. The slow view times the inputs at the limit and the others
# at a sharp 5 ps edge, so that setup and hold at the pins each take their
# worse case. No input has a driving cell, since write_timing_model counts
# part of its delay into the pin's arcs: with a BUFx4 on every input, the
# fast view's hold constraints of S16e2 were 0.9 to 8.6 ps shorter.
set ::slice_input_slew_limit 150
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) eq "slow"} {
  set_input_transition $::slice_input_slew_limit [all_inputs -no_clocks]
} else {
  set_input_transition 5 [all_inputs -no_clocks]
}
set_load 10 [all_outputs]
