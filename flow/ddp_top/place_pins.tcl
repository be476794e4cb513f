# ============================================================================
# place_pins.tcl  Top pins by edge, opposite their slice pins
# ============================================================================

source [file join $::env(DDP_FLOW) geometry.tcl]

set block      [ord::get_db_block]
set die_top    [expr {[[$block getDieArea] yMax] / double($::dbu)}]
set placed     {}

# ----------------------------------------------------------------------------
# Slice port-edge pins (rx, tx, st, slice scan chains)
# ----------------------------------------------------------------------------
# A top port that drives or reads a pin on a slice's south edge goes straight
# across the 10 um strip, on that pin's layer and at its x position. The north
# row is mirrored, so its port edge faces the north die edge.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue

  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] ne $::slice_master} continue
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    if {[$shape yMin] > 0} continue

    lassign $::slice_place([$inst getName]) slice_x slice_y orient
    set width  [expr {[$shape getDX] / double($::dbu)}]
    set length [expr {[$shape getDY] / double($::dbu)}]
    set x      [expr {$slice_x + ([$shape xMin] + [$shape xMax]) / 2.0 / $::dbu}]
    set y      [expr {$orient eq "R0" ? $length / 2 : $die_top - $length / 2}]

    place_pin -pin_name [$bterm getName] -layer [[$shape getTechLayer] getName] \
      -location [list $x $y] -pin_size [list $width $length] -force_to_die_boundary
    lappend placed [$bterm getName]
    break
  }
}
utl::info FLW 811 "[llength $placed] pins placed opposite their slice pins"

# ----------------------------------------------------------------------------
# clk in the middle channel of the south row
# ----------------------------------------------------------------------------
# The channel between u_slice_1 and u_slice_2 lies under the clock tree's
# root at the die centre, so the trunk runs 200 um straight up to it. The
# pin keeps the slices' M5 track grid, and so the size of their clk pins.
set clock_shape [lindex [[lindex [[$::slice_master findMTerm clk] getMPins] 0] getGeometry] 0]
set clock_width [expr {[$clock_shape getDX] / double($::dbu)}]
set clock_length [expr {[$clock_shape getDY] / double($::dbu)}]
set slice_pin_x [expr {[lindex $::slice_place(u_slice_2) 0] + ([$clock_shape xMin] + [$clock_shape xMax]) / 2.0 / $::dbu}]
set channel_x [expr {([lindex $::slice_place(u_slice_1) 0] + $slice_width + [lindex $::slice_place(u_slice_2) 0]) / 2.0}]
set clock_x [expr {$slice_pin_x - round(($slice_pin_x - $channel_x) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$clock_length / 2}]] \
  -pin_size [list $clock_width $clock_length] -force_to_die_boundary
lappend placed clk

# ----------------------------------------------------------------------------
# West and east edges, inside the spine band
# ----------------------------------------------------------------------------
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $placed || [$bterm getSigType] in {POWER GROUND}} continue

  if {[regexp {^(rep_in|ring_in_|ring_id|ring_clk$|rst_n$|ring_rst_n$|scan_en$|scan_in\[)} $name]} {
    lappend west $name
  } elseif {[regexp {^(rep_out|ring_out_|scan_out\[)} $name]} {
    lappend east $name
  } else {
    utl::error FLW 812 "port $name has no designed edge"
  }
}

set band "$::band_bottom-$::band_top"
set_io_pin_constraint -pin_names $west -region left:$band
set_io_pin_constraint -pin_names $east -region right:$band
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks
