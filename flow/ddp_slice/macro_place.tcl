# ============================================================================
# macro_place.tcl  Table and frame-buffer macros of the slice
# ============================================================================

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Pin-edge channels between facing macros (um)
set table_channel  12.0
set buffer_channel 14.0

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set site   [lindex [$block getRows] 0]
set site_w [expr {[[$site getSite] getWidth]  / double($dbu)}]
set row_h  [expr {[[$site getSite] getHeight] / double($dbu)}]

# Instances of one master, in name order (way or lane number)
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Snap down to a grid that starts at origin
proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Offsets of four macros in two facing pairs, each a whole number of sites
proc pair_offsets {width channel pitch} {
  set step_face [expr {ceil(($width + $channel) / $pitch - 1e-6) * $pitch}]
  set step_back [expr {ceil($width / $pitch - 1e-6) * $pitch}]
  set offsets [list 0.0 $step_face]
  lappend offsets [expr {$step_face + $step_back}]
  lappend offsets [expr {2 * $step_face + $step_back}]
  return $offsets
}

# ----------------------------------------------------------------------------
# Table ways
# ----------------------------------------------------------------------------
# Two rows of four in the north-east corner. Each row holds two pairs, the
# west macro mirrored so that both pin edges face the channel between them,
# and the pairs stand back to back.
set ways [macros_of fakeram_256x64]
if {[llength $ways] != 8} {
  error "expected 8 fakeram_256x64 instances, found [llength $ways]"
}
lassign [master_size fakeram_256x64] way_w way_h

set slot_offset [pair_offsets $way_w $table_channel $site_w]
set row_width   [expr {[lindex $slot_offset end] + $way_w}]
set table_x     [snap [expr {$core_x1 - $row_width}] $core_x0 $site_w]
set upper_y     [snap [expr {$core_y1 - $way_h}] $core_y0 $row_h]
set lower_y     [snap [expr {$upper_y - $way_h}] $core_y0 $row_h]

set slot_orient {MY R0 MY R0}

foreach name $ways index {0 1 2 3 4 5 6 7} {
  set slot [expr {$index % 4}]
  set y [expr {$index < 4 ? $upper_y : $lower_y}]
  set x [expr {$table_x + [lindex $slot_offset $slot]}]
  place_macro -macro_name $name -location [list $x $y] \
    -orientation [lindex $slot_orient $slot]
}

# ----------------------------------------------------------------------------
# Frame-buffer lanes
# ----------------------------------------------------------------------------
# Two facing pairs on the south edge, centred between ingress (west) and
# egress (east).
set lanes [macros_of fakeregfile_64x64]
if {[llength $lanes] != 4} {
  error "expected 4 fakeregfile_64x64 instances, found [llength $lanes]"
}
lassign [master_size fakeregfile_64x64] lane_w lane_h

set lane_offset  [pair_offsets $lane_w $buffer_channel $site_w]
set buffer_width [expr {[lindex $lane_offset end] + $lane_w}]
set buffer_x [snap [expr {($core_x0 + $core_x1 - $buffer_width) / 2.0}] $core_x0 $site_w]
set buffer_y $core_y0

foreach name $lanes offset $lane_offset orient {MY R0 MY R0} {
  set x [expr {$buffer_x + $offset}]
  place_macro -macro_name $name -location [list $x $buffer_y] -orientation $orient
}

# ----------------------------------------------------------------------------
# Hold in place
# ----------------------------------------------------------------------------
foreach name [concat $ways $lanes] {
  [$block findInst $name] setPlacementStatus FIRM
}
