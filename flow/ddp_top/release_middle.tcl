# ============================================================================
# release_middle.tcl  Drop the guide regions after global placement
# ============================================================================

# The middle and column regions only steer global placement. Repair buffers
# join no group, and the legalizer cannot move them out of a region, so the
# regions are removed before the first repair. The replication fences stay.
set block [ord::get_db_block]
set released {}
foreach name {spine_middle spine_column_0 spine_column_1 spine_column_2 spine_column_3} {
  set group  [$block findGroup $name]
  set region [$block findRegion $name]
  if {$group ne "NULL"} {
    odb::dbGroup_destroy $group
  }
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
    lappend released $name
  }
}
utl::info FLW 831 "regions released after global placement: [join $released {, }]"
