# ============================================================================
# top_end_strip_rounded.tcl  Bad top floorplan: west column at 12.096 um
# ============================================================================

# Rounding 12 um to the 0.192 um grid gives 12.096 um, so the west end
# strip measured from the die edge is 96 nm over the 12 um limit.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach name {u_slice_0 u_slice_4} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round(12.096 * $dbu)}] $y
}
