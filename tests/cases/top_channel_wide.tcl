# ============================================================================
# top_channel_wide.tcl  Bad top floorplan: u_slice_2 moved 4 um east
# ============================================================================

# The gap from u_slice_1 grows to about 14 um, over the 12 um limit.
set inst [[ord::get_db_block] findInst u_slice_2]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 4000}] $y
