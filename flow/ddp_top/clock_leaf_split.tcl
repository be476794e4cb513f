# ============================================================================
# clock_leaf_split.tcl  Far sinks of a clock leaf on a buffer of their own
# ============================================================================

# The tree builder gave one leaf twelve sinks over 167 um of the band, one
# of them in the east replication fence, and that pin's routed clock slew
# read 93 ps at TT against 60 ps (T12). A leaf whose sinks leave a gap wider
# than DDP_LEAF_GAP along the band is cut at its widest gap, and the side
# with fewer sinks gets a copy of the leaf buffer, driven from the same net
# and placed at their centroid.
#
# The gaps are taken between register sinks only. The tree builder's dummy
# loads (clkload*) sit on the leaf buffer and hid a 63 um gap in T14, whose
# leaf then reached a sink 95 um away at 81 ps (TT). A leaf buffer that is
# left more than half the gap from the centroid of the sinks it keeps is
# moved there: T14's leaf 231 kept three sinks 80 um from its buffer
# (60.3 ps at TT).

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

proc centroid {entries} {
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    lassign $entry x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
}

# Each new leaf goes back on the list, so a side that still has a wide gap
# is cut again.
set splits 0
set moves  0
while {[llength $leaves] > 0} {
  set net    [lindex $leaves 0]
  set leaves [lrange $leaves 1 end]
  set driver ""
  set sinks  {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } else {
      lappend sinks [sink_x $iterm]
    }
  }
  if {$driver eq "" || [llength $sinks] < 1} continue

  # Only buffer-driven leaves are cut or moved. A leaf behind a clock gate
  # would need the gate copied with its enable.
  if {[$driver findITerm A] eq "NULL" || [$driver findITerm Y] eq "NULL"} continue
  set master [$driver getMaster]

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

  if {$widest > $gap_limit} {
    set west  [lrange $sinks 0 [expr {$cut - 1}]]
    set east  [lrange $sinks $cut end]
    set moved [expr {[llength $west] < [llength $east] ? $west : $east}]
    # A leaf cut twice needs new names for its second buffer and net.
    set suffix ""
    while {[$block findInst [$driver getName]_split$suffix] ne "NULL" ||
           [$block findNet [$net getName]_split$suffix] ne "NULL"} {
      set suffix [expr {$suffix eq "" ? 1 : $suffix + 1}]
    }
    set name   [$driver getName]_split$suffix
    set output [odb::dbNet_create $block [$net getName]_split$suffix]
    $output setSigType CLOCK
    lassign [centroid $moved] centre_x centre_y
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    foreach entry $moved {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $output
    }
    utl::info FLW 871 [format "%s: %d of %d sinks across a %.1f um gap moved to %s" \
      [$net getName] [llength $moved] [llength $sinks] [expr {$widest / double($dbu)}] $name]
    incr splits
    lappend leaves $net $output
    continue
  }

  # Dummy loads move with their buffer.
  lassign [centroid $sinks] centre_x centre_y
  set box [$driver getBBox]
  set delta_x [expr {$centre_x - ([$box xMin] + [$box xMax]) / 2}]
  set delta_y [expr {$centre_y - ([$box yMin] + [$box yMax]) / 2}]
  if {abs($delta_x) + abs($delta_y) > $gap_limit / 2} {
    foreach inst [concat [list $driver] $dummies] {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $delta_x}] [expr {$y + $delta_y}]
    }
    utl::info FLW 873 [format "%s moved %.1f um to the centroid of its %d sinks" \
      [$driver getName] [expr {(abs($delta_x) + abs($delta_y)) / double($dbu)}] [llength $sinks]]
    incr moves
  }
}
utl::info FLW 872 "$splits clock leaves split, $moves leaf buffers moved"

# ----------------------------------------------------------------------------
# Leaf buffers far from their parent
# ----------------------------------------------------------------------------
# The tree builder can hang a leaf buffer on a parent buffer far away while
# a parent of the same level stands beside it. In T19 leaves 9 and 10 sat in
# the west replication fence on a parent 117 um east, and their registers
# arrived at 685 to 689 ps at SS where leaves 8 and 11 beside them, on a
# parent 23 um away, reached 641 to 648 ps. The split buffers above hang on
# the leaf's own parent, which left leaf 203's copy 120 um from it at 697 ps.
# Such a leaf buffer moves to the nearest parent that has the same number of
# buffers up to the same clock gate or port, so its insertion stays
# balanced.

# First cell above a clock pin that is not a buffer, and the buffers on
# the way to it
proc clock_source {inst} {
  set depth 0
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$inst findITerm Y] eq "NULL"} {
      return [list [$inst getName] $depth]
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return [list none $depth]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list port $depth]
    }
    set inst $driver
    incr depth
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a xa ya
  lassign $b xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

set leaf_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[$driver findITerm A] ne "NULL" && [$driver findITerm Y] ne "NULL"} {
        lappend leaf_drivers $driver
      }
    }
  }
}

# Parents of leaf buffers, by clock source and depth
set parents [dict create]
foreach leaf $leaf_drivers {
  set net [[$leaf findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [$iterm getInst]
      dict set parents [clock_source $parent] [$parent getName] $parent
    }
  }
}

set reparented 0
foreach leaf $leaf_drivers {
  set input  [$leaf findITerm A]
  set parent ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [$iterm getInst]
    }
  }
  if {$parent eq ""} continue
  set here    [inst_centre $leaf]
  set current [distance $here [inst_centre $parent]]
  if {$current <= $gap_limit} continue
  set best ""
  set best_distance $current
  dict for {name candidate} [dict get $parents [clock_source $parent]] {
    set length [distance $here [inst_centre $candidate]]
    if {$length < $best_distance} {
      set best $candidate
      set best_distance $length
    }
  }
  if {$best eq "" || $best_distance > $current / 2} continue
  $input disconnect
  $input connect [[$best findITerm Y] getNet]
  utl::info FLW 874 [format "%s moved from %s (%.1f um) to %s (%.1f um)" [$leaf getName] \
    [$parent getName] [expr {$current / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr reparented
}
utl::info FLW 875 "$reparented leaf buffers moved to a nearer parent"
