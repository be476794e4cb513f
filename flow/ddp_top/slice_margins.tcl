# ============================================================================
# slice_margins.tcl  Repair margins at the slice clock pins
# ============================================================================

# write_timing_model leaves the SDC's derates out of the slice's views, so
# their setup and hold arcs miss the 5% on the slice's own clock and data
# paths that flat timing applies: flat timing read hold at rx3_data[182]
# 31 ps worse than the views did (runs/top_route.rst). The flow keeps that
# much in hand at every slice clock pin, on top of the SDC's 30 ps setup
# and 10 ps hold uncertainty. Sign-off reads its own SDC without it.
set_clock_uncertainty -setup 45 [get_pins u_slice_*/clk]
set_clock_uncertainty -hold  40 [get_pins u_slice_*/clk]
