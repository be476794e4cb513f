# ============================================================================
# spine_regions.tcl  Placement regions of the spine logic
# ============================================================================

source [file join $::env(DDP_FLOW) geometry.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Cells by hierarchical name. Scan flops are rebuilt in the top module by
# scan_swap.tcl, so module membership would miss them; the name keeps the path.
set ::spine_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend ::spine_cells [list [$inst getName] $inst]
  }
}
proc cells_under {prefix} {
  set cells {}
  foreach entry $::spine_cells {
    if {[string first $prefix [lindex $entry 0]] == 0} {
      lappend cells [lindex $entry 1]
    }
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


set west_x0 [expr {[$core xMin] + $strip}]
set east_x1 [expr {[$core xMax] - $strip}]
make_region rep_west EXCLUSIVE [list $west_x0 $band_y0 [expr {$west_x0 + $width}] $band_y1] \
  [cells_under u_rep_west/]
make_region rep_east EXCLUSIVE [list [expr {$east_x1 - $width}] $band_y0 $east_x1 $band_y1] \
  [cells_under u_rep_east/]

# ----------------------------------------------------------------------------
# Crossbar and verdict return by slice column
# ----------------------------------------------------------------------------
# Source FIFO k, arbiter k and the verdict registers of origin k stand over
# the column of slice k. Gathered at the middle, they made two knots of
# some 5,000 wires across a 10 um cut, twice the band's tracks.
set grouped {}
for {set column 0} {$column < 4} {incr column} {
  set cells {}
  foreach index [list $column [expr {$column + 4}]] {
    foreach prefix [list "u_xbar/g_source\\\[$index\\\].u_fifo/" "u_xbar/g_shard\\\[$index\\\].u_arbiter/"] {
      lappend cells {*}[cells_under $prefix]
    }
    foreach entry $::spine_cells {
      if {[string match "u_verdicts/*g_origin\\\\\\\[$index\\\\\\\]*" [lindex $entry 0]]} {
        lappend cells [lindex $entry 1]
      }
    }
  }
  if {[llength $cells] == 0} {
    utl::error FLW 824 "no crossbar or verdict cells found for column $column"
  }
  lappend grouped {*}$cells
  lassign $::slice_place(u_slice_$column) slice_x
  set x0 [expr {max(round($slice_x * $::dbu), $west_x0 + $width)}]
  set x1 [expr {min(round($slice_x * $::dbu) + [$::slice_master getWidth], $east_x1 - $width)}]
  make_region spine_column_$column INCLUSIVE [list $x0 $band_y0 $x1 $band_y1] $cells
}

# ----------------------------------------------------------------------------
# Ring node, time base, registers, resets and the rest at the middle
# ----------------------------------------------------------------------------
foreach inst $grouped {
  set in_column([$inst getName]) 1
}
set middle {}
foreach entry $::spine_cells {
  lassign $entry name inst
  if {[regexp {^u_(xbar|verdicts|ring|timebase|spine_regs|resets)/} $name] && ![info exists in_column($name)]} {
    lappend middle $inst
  }
}
set center [expr {([$core xMin] + [$core xMax]) / 2}]
set half   [expr {round($::env(DDP_MIDDLE_WIDTH) * $::dbu / 2)}]
make_region spine_middle INCLUSIVE [list [expr {$center - $half}] $band_y0 [expr {$center + $half}] $band_y1] \
  $middle
