# ============================================================================
# slice_margins.tcl  Repair margins at the slice boundary
# ============================================================================

# write_timing_model leaves the SDC's derates out of the slice's views, so
# their setup and hold arcs miss the 5% on the slice's own clock and data
# paths that flat timing applies: flat timing read hold at rx3_data[182]
# 31 ps worse than the views did (runs/top_route.rst). The flow keeps that
# much in hand at every slice clock pin, on top of the SDC's 30 ps setup
# and 10 ps hold uncertainty. Sign-off reads its own SDC without it.
set_clock_uncertainty -setup 45 [get_pins u_slice_*/clk]
set_clock_uncertainty -hold  40 [get_pins u_slice_*/clk]

# Flat timing reads hold from slice outputs into spine registers worse
# than the views do: on T19g it read -3.1 ps at FF from slice 2's lq_data
# into the source 2 FIFO, where the views read +13.9 ps. The slices' arcs
# are taken 10% earlier than the SDC's derate for hold, about 25 ps of the
# 250 ps clock-to-output arc of lq_data at FF, so that repair to its
# 5 ps margin leaves that path about 13 ps in flat timing. A 12 ps hold
# margin on the whole top instead found 892 endpoints to repair in T19f's
# band.
set_timing_derate -early -cell_delay 0.85 [get_cells u_slice_*]
