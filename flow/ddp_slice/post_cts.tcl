# ============================================================================
# post_cts.tcl  SRAM clock pins onto the register tree, then repair
# ============================================================================

# ----------------------------------------------------------------------------
# Register tree leaves
# ----------------------------------------------------------------------------
# The ungated tree is followed from the clk port through the tree's
# buffers. A leaf net drives register clock pins; clock gates end the walk.
set block [ord::get_db_block]
set db    [ord::get_db]
if {![info exists ::sram_clock_pins] || ![llength $::sram_clock_pins]} {
  error "post_cts: pre_cts.tcl took no SRAM clock pins off the clock net"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set clocks_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      set clocks_registers 1
    }
  }
  set driver [$net getFirstOutput]
  if {$clocks_registers && $driver ne "NULL"} {
    lappend leaves [list $net [$driver getInst]]
  }
}
if {![llength $leaves]} {
  error "post_cts: no leaf of the register tree found under clk"
}

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own, of the leaf buffer's size
# and fed from the same net as the leaf buffer nearest the pin. The pin is
# then clocked with that leaf's registers, and no leaf takes the macro's
# 25 fF on top of its own load. The east ways lie up to 55 um from any
# register, so the buffer stands midway: next to the pin, the long feed
# wire clocked those ways 63 ps after their leaf at the fast corner.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set macro [$block findInst $inst_name]
  set pin   [$macro findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "post_cts: $inst_name/$pin_name has no shape"
  }

  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf net driver
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf_net leaf_driver
  set feed [[$leaf_driver findITerm A] getNet]
  if {$feed eq "NULL"} {
    error "post_cts: leaf buffer [$leaf_driver getName] has no input net"
  }

  # Midway between leaf buffer and pin, legalized below
  set leaf_box [$leaf_driver getBBox]
  set x [expr {(([$leaf_box xMin] + [$leaf_box xMax]) / 2 + $pin_x) / 2}]
  set y [expr {(([$leaf_box yMin] + [$leaf_box yMax]) / 2 + $pin_y) / 2}]

  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "sram_clkbuf_$index"]
  set net    [odb::dbNet_create $block "sram_clknet_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [output_iterm $buffer] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: %s/%s on sram_clkbuf_%d, fed from %s beside %s (%.1f um)" \
    $inst_name $pin_name $index [$feed getName] [$leaf_driver getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] hold_cells.tcl]
source [file join [file dirname [file normalize [info script]]] .. common post_cts.tcl]
