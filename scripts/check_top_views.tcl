#!/bin/sh
# ============================================================================
# check_top_views.tcl  Read-back of the top's LEF and Liberty views
# ============================================================================
#
# Usage: scripts/check_top_views.tcl VIEWS_DIR LAYOUT_DIR
# VIEWS_DIR holds ddp_top.lef and ddp_top_{slow,typical,fast}.lib, LAYOUT_DIR
# the layout they were written from (6_final.v and 6_final.def). The shell
# lines below read the LEF in OpenROAD and each Liberty in OpenSTA, one
# session each, and fail if any session fails. \
status=0; \
CHECK_VIEW=lef CHECK_ARGS="$*" openroad -no_init -no_splash -exit "$0" || status=1; \
for corner in slow typical fast; do \
  CHECK_VIEW=$corner CHECK_ARGS="$*" sta -no_init -no_splash -exit "$0" || status=1; \
done; \
if [ $status -eq 0 ]; then echo "check_top_views: PASS"; else echo "check_top_views: FAIL"; fi; \
exit $status

set view [expr {[info exists ::env(CHECK_VIEW)] ? $::env(CHECK_VIEW) : ""}]
set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]

proc fail {text} {
  global view
  puts "check_top_views: $view: FAIL, $text"
  exit 1
}

if {[llength $arguments] != 2} {
  puts "usage: scripts/check_top_views.tcl VIEWS_DIR LAYOUT_DIR"
  exit 2
}
lassign $arguments views layout
if {$view ni {lef slow typical fast}} {
  fail "run the script from the shell, not inside a tool"
}

set root     [file normalize [file join [file dirname [info script]] ..]]
set netlist  [file join $layout 6_final.v]
set def      [file join $layout 6_final.def]
set tech_lef "$root/build/ddp_top/platform/asap7/lef/asap7_tech_1x_201209.lef"

# ----------------------------------------------------------------------------
# Ports of the layout's netlist
# ----------------------------------------------------------------------------
if {![file readable $netlist]} {
  fail "cannot read $netlist"
}
set ports [dict create]
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
}
close $channel
if {[dict size $ports] == 0} {
  fail "no ports found in $netlist"
}

proc compare_ports {found} {
  global ports
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $ports {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned "$name ([dict get $found $name], netlist $direction)"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] ports missing, first [lrange $missing 0 4]"
  }
  if {[llength $extra] > 0} {
    fail "[llength $extra] pins not in the netlist, first [lrange $extra 0 4]"
  }
  if {[llength $turned] > 0} {
    fail "[llength $turned] pins with another direction, first [lrange $turned 0 2]"
  }
}

# ----------------------------------------------------------------------------
# LEF abstract in OpenROAD
# ----------------------------------------------------------------------------
if {$view eq "lef"} {
  set lef [file join $views ddp_top.lef]
  foreach path [list $lef $def $tech_lef] {
    if {![file readable $path] || [file size $path] == 0} {
      fail "cannot read $path"
    }
  }

  # Die area of the layout, from the DEF header
  set die {}
  set channel [open $def r]
  while {[gets $channel line] >= 0} {
    regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units
    if {[regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
      set die [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
      break
    }
    if {[string match "COMPONENTS*" $line]} {
      break
    }
  }
  close $channel
  if {$die eq ""} {
    fail "no DIEAREA in $def"
  }

  if {[catch {read_lef $tech_lef} message]} {
    fail "cannot load $tech_lef: $message"
  }
  if {[catch {read_lef $lef} message]} {
    fail "cannot load $lef: $message"
  }
  set master [[ord::get_db] findMaster ddp_top]
  if {$master eq "NULL" || $master eq ""} {
    fail "$lef has no macro ddp_top"
  }
  if {[$master getType] ne "BLOCK"} {
    fail "ddp_top is of class [$master getType], not BLOCK"
  }

  set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width  [expr {[$master getWidth] / double($micron)}]
  set height [expr {[$master getHeight] / double($micron)}]
  if {abs($width - [lindex $die 0]) > 0.001 || abs($height - [lindex $die 1]) > 0.001} {
    fail [format "size %.3f x %.3f um, the layout's die is %.3f x %.3f um" \
      $width $height {*}$die]
  }

  set found [dict create]
  set supplies {}
  set shapeless {}
  foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    if {$shapes == 0} {
      lappend shapeless [$mterm getName]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies "[$mterm getName]:[$mterm getSigType]"
      continue
    }
    dict set found [$mterm getName] [string tolower [$mterm getIoType]]
  }
  if {[llength $shapeless] > 0} {
    fail "[llength $shapeless] pins without shapes, first [lrange $shapeless 0 4]"
  }
  if {[lsort $supplies] ne {VDD:POWER VSS:GROUND}} {
    fail "supply pins are {$supplies}, expected VDD and VSS"
  }
  compare_ports $found
  set obstructions [llength [$master getObstructions]]
  if {$obstructions == 0} {
    fail "ddp_top has no obstructions"
  }

  puts [format "check_top_views: lef: macro ddp_top, class BLOCK, %.3f x %.3f um as the die" $width $height]
  puts "check_top_views: lef: [dict size $found] signal pins as the netlist's ports, VDD and VSS, $obstructions obstruction shapes"
  puts "check_top_views: lef: PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Liberty view of one corner in OpenSTA
# ----------------------------------------------------------------------------
set library_file [file join $views ddp_top_$view.lib]
if {![file readable $library_file] || [file size $library_file] == 0} {
  fail "cannot read $library_file"
}
if {[catch {read_liberty $library_file} message]} {
  fail "cannot load $library_file: $message"
}
set cell [sta::find_liberty_cell ddp_top]
if {$cell eq "NULL" || $cell eq ""} {
  fail "$library_file has no cell ddp_top"
}
set library [get_name [$cell liberty_library]]
if {$library ne "ddp_top_$view"} {
  fail "cell ddp_top is in library $library, not ddp_top_$view"
}

# write_timing_model lists the supplies as plain inputs.
set found [dict create]
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set found [$member name] [sta::liberty_port_direction $member]
    }
    $members finish
  } elseif {[$port name] ni {VDD VSS}} {
    dict set found [$port name] [sta::liberty_port_direction $port]
  }
}
$iterator finish
compare_ports $found

# Arcs by the port they end at
set arcs [dict create]
set counts [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  set to   [[$arc_set to] name]
  set from [$arc_set from]
  set from [expr {$from eq "NULL" ? "" : [$from name]}]
  dict lappend arcs $to [list $role $from]
  dict incr counts $role
}

set clocks {clk ring_clk}
foreach clock $clocks {
  set port [$cell find_liberty_port $clock]
  if {![sta::liberty_port_property $port is_clock]} {
    fail "$clock is not a clock pin"
  }
  set roles [lmap arc [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : {}}] {lindex $arc 0}]
  foreach role {{min clock tree path} {max clock tree path}} {
    if {$role ni $roles} {
      fail "$clock has no $role arc"
    }
  }
}

# Every data input is checked against a clock and every output launched by
# one. scan_en is held by the functional mode and has no arc.
set unchecked {}
set unlaunched {}
dict for {name direction} $ports {
  if {$name in $clocks || $name eq "scan_en"} {
    continue
  }
  set roles [lmap arc [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}] {lindex $arc 0}]
  if {$direction eq "input" && ("setup" ni $roles || "hold" ni $roles)} {
    lappend unchecked $name
  }
  if {$direction eq "output" && "Reg Clk to Q" ni $roles} {
    lappend unlaunched $name
  }
}
if {[llength $unchecked] > 0} {
  fail "[llength $unchecked] inputs without setup and hold arcs, first [lrange $unchecked 0 4]"
}
if {[llength $unlaunched] > 0} {
  fail "[llength $unlaunched] outputs without a clock-to-output arc, first [lrange $unlaunched 0 4]"
}

# Sample ports and the clock each must be timed on
set samples {
  rx0_data[0]      clk
  tx0_ready        clk
  rep_in[0]        clk
  rst_n            clk
  ring_in_data[0]  ring_clk
  ring_id[0]       ring_clk
  tx7_data[255]    clk
  st3_dup          clk
  rep_out[551]     clk
  ring_out_data[0] ring_clk
  scan_out[135]    ring_clk
}
foreach {name clock} $samples {
  set seen {}
  foreach arc [dict get $arcs $name] {
    lassign $arc role from
    if {$from eq $clock} {
      lappend seen $role
    }
  }
  if {[llength $seen] == 0} {
    fail "$name has no arc from $clock"
  }
  puts "check_top_views: $view: $name from $clock: [join [lsort $seen] {, }]"
}

puts "check_top_views: $view: cell $library/ddp_top, [dict size $found] pins as the netlist's ports"
puts "check_top_views: $view: [dict get $counts setup] setup, [dict get $counts hold] hold,\
  [dict get $counts {Reg Clk to Q}] clock-to-output arcs, clock tree paths on clk and ring_clk"
puts "check_top_views: $view: PASS"
exit 0
