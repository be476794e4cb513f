# ============================================================================
# geometry.tcl  Slice origins and spine band of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
set ::dbu          [[ord::get_db_block] getDbUnitsPerMicron]
set ::slice_master [[ord::get_db] findMaster ddp_slice]
if {$::slice_master eq "NULL"} {
  utl::error FLW 801 "ddp_slice has no LEF view in this database"
}

set slice_width  [expr {[$::slice_master getWidth]  / double($::dbu)}]
set slice_height [expr {[$::slice_master getHeight] / double($::dbu)}]
set die_height   [expr {[[[ord::get_db_block] getDieArea] yMax] / double($::dbu)}]

set edge_x    $::env(DDP_EDGE_X)
set edge_y    $::env(DDP_EDGE_Y)
set slice_gap $::env(DDP_SLICE_GAP)

# Origins are kept on a 0.192 um grid, a common multiple of the M5 and M7
# pitches, so the slices' edge pins stay on the top's vertical tracks. The
# end columns are rounded toward the die edge, because rounding away from
# it would widen the end strip past DDP_EDGE_X.
set grid 0.192

# ----------------------------------------------------------------------------
# Slice origins (lower left of the placed outline, um)
# ----------------------------------------------------------------------------
set north_y [expr {$die_height - $edge_y - $slice_height}]
for {set column 0} {$column < 4} {incr column} {
  set steps [expr {($edge_x + $column * ($slice_width + $slice_gap)) / $grid}]
  switch -- $column {
    0       { set steps [expr {floor($steps)}] }
    3       { set steps [expr {ceil($steps)}] }
    default { set steps [expr {round($steps)}] }
  }
  set x [expr {int($steps) * $grid}]
  set ::slice_place(u_slice_$column)           [list $x $edge_y R0]
  set ::slice_place(u_slice_[expr {$column + 4}]) [list $x $north_y MX]
}

# ----------------------------------------------------------------------------
# Spine band
# ----------------------------------------------------------------------------
set ::band_bottom [expr {$edge_y + $slice_height}]
set ::band_top    $north_y
