# ============================================================================
# spine_regions.tcl  Placement regions of the spine logic
# ============================================================================

source [file join $::env(DDP_FLOW) geometry.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc module_cells {mod_inst} {
  set cells [[$mod_inst getMaster] getLeafInsts]
  foreach child [[$mod_inst getMaster] getChildren] {
    lappend cells {*}[module_cells $child]
  }
  return $cells
}

# Region edges are moved inward onto the site and row grid, because the
# legalizer rejects a cell whose row straddles a region edge.
proc make_region {name type box cells} {
  set block  [ord::get_db_block]
  set row    [lindex [$block getRows] 0]
  set site_x [[$row getSite] getWidth]
  set site_y [[$row getSite] getHeight]
  lassign [$row getOrigin] origin_x origin_y
  lassign $box x0 y0 x1 y1
  set box [list \
    [expr {$origin_x + int(ceil(double($x0 - $origin_x) / $site_x)) * $site_x}] \
    [expr {$origin_y + int(ceil(double($y0 - $origin_y) / $site_y)) * $site_y}] \
    [expr {$origin_x + int(floor(double($x1 - $origin_x) / $site_x)) * $site_x}] \
    [expr {$origin_y + int(floor(double($y1 - $origin_y) / $site_y)) * $site_y}]]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  utl::info FLW 821 "region $name: [llength $cells] cells in ([lmap value $box {expr {$value / double($::dbu)}}])"
}

# ----------------------------------------------------------------------------
# Replication stages at the band's ends
# ----------------------------------------------------------------------------
# Fenced, so that the 552 wires of the bus run the length of the band between
# the two stages and each stage sits next to its own pins. A strip along the
# core edge stays outside the fences for the port buffers.
set band_y0 [expr {round($::band_bottom * $::dbu)}]
set band_y1 [expr {round($::band_top * $::dbu)}]
set strip   [expr {round($::env(DDP_PORT_STRIP) * $::dbu)}]
set width   [expr {round($::env(DDP_REP_WIDTH) * $::dbu)}]

set west [$block findModInst u_rep_west]
set east [$block findModInst u_rep_east]
if {$west eq "NULL" || $east eq "NULL"} {
  utl::error FLW 822 "replication stages u_rep_west and u_rep_east not found"
}

set west_x0 [expr {[$core xMin] + $strip}]
set east_x1 [expr {[$core xMax] - $strip}]
make_region rep_west EXCLUSIVE [list $west_x0 $band_y0 [expr {$west_x0 + $width}] $band_y1] \
  [module_cells $west]
make_region rep_east EXCLUSIVE [list [expr {$east_x1 - $width}] $band_y0 $east_x1 $band_y1] \
  [module_cells $east]

# ----------------------------------------------------------------------------
# Crossbar, verdict return, ring node, time base and resets at the middle
# ----------------------------------------------------------------------------
set middle {}
foreach mod_inst [[$block getTopModule] getChildren] {
  if {[$mod_inst getName] in {u_rep_west u_rep_east}} continue
  lappend middle {*}[module_cells $mod_inst]
}
if {[llength $middle] > 0} {
  set center [expr {([$core xMin] + [$core xMax]) / 2}]
  set half   [expr {round($::env(DDP_MIDDLE_WIDTH) * $::dbu / 2)}]
  make_region spine_middle INCLUSIVE [list [expr {$center - $half}] $band_y0 [expr {$center + $half}] $band_y1] \
    $middle
}
