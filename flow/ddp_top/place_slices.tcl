# ============================================================================
# place_slices.tcl  Two rows of four slices around the spine
# ============================================================================

source [file join $::env(DDP_FLOW) geometry.tcl]

set block [ord::get_db_block]
foreach name [lsort [array names ::slice_place]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 802 "slice instance $name not found"
  }
  lassign $::slice_place($name) x y orient

  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 803 "$name at ($x, $y) $orient"
}
