# ============================================================================
# chain_detours.tcl  Buffer chains that double back, removed before repair
# ============================================================================

# Global placement keeps the buffers of its timing-driven repair and then
# spreads them, and some chains come out in the wrong order. In T16's and
# T17's placement, bit 427 of the replication bus left the west stage,
# went 31 um further west, crossed to x = 751 um and came back to 600 um
# before reaching the east stage at 775 um: 1,120 um of wire for 753 um,
# the path that missed setup after repair. 62 of the 883 chains doubled
# back, mostly on the replication bus and the verdict lanes. The buffers
# of such a chain are removed here, so that repair_design buffers the net
# again along its own route.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A chain is a run of buffers that each drive exactly one cell input. Its
# length is taken pin to pin; a chain longer than DDP_DETOUR_RATIO times
# the distance from its driver to its sink, and by DDP_DETOUR_SLACK um,
# doubles back.
set ratio [expr {[info exists ::env(DDP_DETOUR_RATIO)] ? $::env(DDP_DETOUR_RATIO) : 1.25}]
set slack [expr {([info exists ::env(DDP_DETOUR_SLACK)] ? $::env(DDP_DETOUR_SLACK) : 50) * $dbu}]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc chain_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[string match BUF* [$master getName]] && [$inst getPlacementStatus] ne "FIRM"
                && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}

# The one cell input on a net, or nothing for a net with a port or more loads
proc only_load {net} {
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Chains and their length
# ----------------------------------------------------------------------------
set chains  0
set removed {}
foreach inst [$block getInsts] {
  if {![chain_buffer $inst]} continue
  set input [$inst findITerm A]
  set net   [$input getNet]
  if {[only_load $net] eq ""} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  if {[chain_buffer [$driver getInst]]} continue

  set members [list $inst]
  set length  [distance [pin_centre $driver] [pin_centre $input]]
  set sink    ""
  set current $inst
  while {1} {
    set output [$current findITerm Y]
    set load   [only_load [$output getNet]]
    if {$load eq ""} break
    set length [expr {$length + [distance [pin_centre $output] [pin_centre $load]]}]
    if {[chain_buffer [$load getInst]]} {
      set current [$load getInst]
      lappend members $current
    } else {
      set sink $load
      break
    }
  }
  if {$sink eq ""} continue
  incr chains

  set direct [distance [pin_centre $driver] [pin_centre $sink]]
  if {$length > $ratio * $direct && $length - $direct > $slack} {
    foreach member $members {
      lappend removed $member
    }
    utl::info FLW 891 [format "%s to %s: %d buffers over %.0f um for %.0f um" \
      [[$driver getInst] getName] [[$sink getInst] getName] [llength $members] \
      [expr {double($length) / $dbu}] [expr {double($direct) / $dbu}]]
  }
}

# remove_buffers with no instance strips every buffer of the design, so it
# is called only with the chains' own buffers.
set cells {}
foreach member $removed {
  set cell [sta::find_instance [$member getName]]
  if {$cell eq "" || $cell eq "NULL"} {
    utl::error FLW 893 "no timing instance for [$member getName]"
  }
  lappend cells $cell
}
if {[llength $cells] > 0} {
  set before [sta::network_leaf_instance_count]
  remove_buffers {*}$cells
  set gone [expr {$before - [sta::network_leaf_instance_count]}]
  if {$gone != [llength $cells]} {
    utl::error FLW 894 "remove_buffers took $gone cells, not the [llength $cells] of the chains"
  }
}
utl::info FLW 892 "[llength $removed] buffers of doubled-back chains removed, $chains chains read"
