# ============================================================================
# hold_cells.tcl  Delay cells free for hold repair
# ============================================================================

# The platform bars every *xp* cell, the HB delay cells too, so hold repair
# builds its delay from BUFx2 chains. At the rx pins that came to four a
# bit, 587 hold buffers in a 15 x 11.5 um area of S15, which the router
# could not clear. A delay cell does the work of several such buffers as
# one cell and one net. Synthesis and placement keep the platform's list.
set delay_cells [get_lib_cells -quiet {HB*xp67_ASAP7_75t_*}]
if {[llength $delay_cells] == 0} {
  error "hold_cells: no HB delay cell in the loaded libraries"
}
unset_dont_use $delay_cells
