# ============================================================================
# tie_split.tcl  One tie cell for each tie load
# ============================================================================

# Timing-driven global placement starts by removing buffers, and a buffer
# behind a tie cell then hands all of its loads to that one tie, which
# repair later has to drive across the die (one TIELO on the same input of
# all eight arbiters, 400 um). The buffers go here, one step earlier, and
# every tie load gets its own tie cell again before the placer runs.
remove_buffers

# The placement stage drops the platform's tie settings, so the level's
# config passes them on in DDP_TIE_CELLS (cell and port, low then high).
foreach {tie_cell tie_port} $::env(DDP_TIE_CELLS) {
  set tie_library [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
  repair_tie_fanout -separation $::env(DDP_TIE_SEPARATION) $tie_library/$tie_cell/$tie_port
}

# ----------------------------------------------------------------------------
# Ties left without a load
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] dead_ties.tcl]
