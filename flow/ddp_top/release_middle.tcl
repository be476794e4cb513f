# ============================================================================
# release_middle.tcl  Drop the middle spine region after global placement
# ============================================================================

# The middle region only steers global placement. Repair buffers join no
# group, and the legalizer cannot move them out of a 200 um region, so the
# region is removed before the first repair.
set block  [ord::get_db_block]
set group  [$block findGroup spine_middle]
set region [$block findRegion spine_middle]
if {$group ne "NULL"} {
  odb::dbGroup_destroy $group
}
if {$region ne "NULL"} {
  odb::dbRegion_destroy $region
}
utl::info FLW 831 "spine_middle region released after global placement"
