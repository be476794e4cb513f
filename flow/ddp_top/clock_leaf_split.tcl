# ============================================================================
# clock_leaf_split.tcl  Far sinks of a clock leaf on a buffer of their own
# ============================================================================

# The tree builder gave one leaf twelve sinks over 167 um of the band, one
# of them in the east replication fence, and that pin's routed clock slew
# read 93 ps at TT against 60 ps (T12). A leaf whose sinks leave a gap wider
# than DDP_LEAF_GAP along the band is cut at its widest gap, and the side
# with fewer sinks gets a copy of the leaf buffer, driven from the same net
# and placed at their centroid.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gap_limit [expr {$::env(DDP_LEAF_GAP) * $dbu}]

proc sink_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y $iterm]
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match clknet_leaf_* [$net getName]]} {
    lappend leaves $net
  }
}

set splits 0
foreach net $leaves {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks [sink_x $iterm]
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} continue

  set sinks [lsort -integer -index 0 $sinks]
  set widest 0
  set cut 0
  for {set index 1} {$index < [llength $sinks]} {incr index} {
    set gap [expr {[lindex $sinks $index 0] - [lindex $sinks [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  if {$widest <= $gap_limit} continue

  set west [lrange $sinks 0 [expr {$cut - 1}]]
  set east [lrange $sinks $cut end]
  set moved [expr {[llength $west] < [llength $east] ? $west : $east}]

  set master [$driver getMaster]
  set name   [$driver getName]_split
  set output [odb::dbNet_create $block [$net getName]_split]
  $output setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach entry $moved {
    lassign $entry x y iterm
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $moved]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach entry $moved {
    set iterm [lindex $entry 2]
    $iterm disconnect
    $iterm connect $output
  }
  utl::info FLW 871 [format "%s: %d of %d sinks across a %.1f um gap moved to %s" \
    [$net getName] $count [llength $sinks] [expr {$widest / double($dbu)}] $name]
  incr splits
}
utl::info FLW 872 "$splits clock leaves split"
