#!/usr/bin/env tclsh
# ============================================================================
# handoff_readback.tcl  Integrator's read-back of the hand-off views
# ============================================================================

# Run from tclsh, the script starts one OpenROAD session on itself for the
# slice's abstract views and one for the timing of the level, each at one
# corner, and compares the worst slacks with those of sign-off.

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $root/build/ddp_top/platform/asap7

proc fail {message} {
  puts "handoff_readback: FAIL, $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Abstract session inside OpenROAD
# ----------------------------------------------------------------------------
if {[info exists ::env(HANDOFF_READBACK_SESSION)] && $::env(HANDOFF_READBACK_SESSION) eq "views"} {
  lassign $::env(HANDOFF_READBACK_ARGS) lef liberty

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $lef
  read_liberty $liberty

  set master [[ord::get_db] findMaster ddp_slice]
  if {$master eq "NULL"} {
    fail "[file tail $lef] holds no ddp_slice"
  }
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set lef_pins [dict create]
  set supplies {}
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} {
      lappend supplies [$terminal getName]
    } else {
      dict set lef_pins [$terminal getName] [string tolower [$terminal getIoType]]
    }
  }
  puts [format "LEF      %-10s  %s  %.3f x %.3f um  %d signal pins  supplies %s" [$master getName] \
    [$master getType] [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}] \
    [dict size $lef_pins] [join [lsort $supplies] {, }]]

  set cell [get_lib_cells -quiet */ddp_slice]
  if {[llength $cell] != 1} {
    fail "[file tail $liberty] holds no ddp_slice"
  }
  set library_pins [dict create]
  foreach port [get_lib_pins -quiet */ddp_slice/*] {
    if {[$port is_bus] || [$port is_bundle]} {
      continue
    }
    dict set library_pins [$port name] [sta::liberty_port_direction $port]
  }

  # write_timing_model gives the supplies as plain inputs without arcs.
  set library_supplies {}
  foreach supply $supplies {
    if {[dict exists $library_pins $supply]} {
      lappend library_supplies "$supply [dict get $library_pins $supply]"
      dict unset library_pins $supply
    }
  }
  set directions [dict create]
  dict for {name direction} $library_pins {
    dict incr directions $direction
  }
  puts [format "Liberty  %-10s  area %.1f um2  %s  supplies %s" ddp_slice [get_property $cell area] \
    [join [lmap {direction count} $directions {format "%d %s" $count $direction}] {, }] \
    [expr {[llength $library_supplies] ? [join [lsort $library_supplies] {, }] : "none"}]]

  # Arcs by role, and the pins that no arc touches
  set roles [dict create]
  set touched [dict create]
  foreach arcs [[sta::get_lib_cell_error cell $cell] timing_arc_sets] {
    if {[$arcs from] eq "NULL"} {
      continue
    }
    dict incr roles [$arcs role]
    dict set touched [[$arcs from] name] 1
    dict set touched [[$arcs to] name] 1
  }
  if {![dict size $roles]} {
    fail "ddp_slice in [file tail $liberty] has no timing arc"
  }
  puts "Arcs     [join [lmap {role count} [lsort -stride 2 $roles] {format "%d %s" $count $role}] {, }]"
  set bare [lsort [lmap name [dict keys $library_pins] {
    if {[dict exists $touched $name] || [dict exists $touched [regsub {\[\d+\]$} $name ""]]} continue
    set name
  }]]
  puts "Untimed  [expr {[llength $bare] ? [join $bare {, }] : "none"}]"

  # Both views must name the same pins in the same directions.
  set differences {}
  dict for {name direction} $lef_pins {
    if {![dict exists $library_pins $name]} {
      lappend differences "$name only in the LEF"
    } elseif {[dict get $library_pins $name] ne $direction} {
      lappend differences "$name is $direction in the LEF, [dict get $library_pins $name] in Liberty"
    }
  }
  dict for {name direction} $library_pins {
    if {![dict exists $lef_pins $name]} {
      lappend differences "$name only in Liberty"
    }
  }
  if {[llength $differences]} {
    fail "LEF and Liberty pins differ: [join [lrange $differences 0 9] {; }]"
  }
  puts "Pins     LEF and Liberty agree on [dict size $lef_pins] pins"
  exit 0
}

# ----------------------------------------------------------------------------
# Timing session inside OpenROAD
# ----------------------------------------------------------------------------
if {[info exists ::env(HANDOFF_READBACK_SESSION)]} {
  lassign $::env(HANDOFF_READBACK_ARGS) level corner netlist spef constraints slice_lef slice_liberty paths

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  if {$level eq "ddp_top"} {
    read_lef $slice_lef
  }

  # The kit's timing groups from output ports (STA-1212) are harmless.
  suppress_message STA 1212
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  if {$level eq "ddp_top"} {
    read_liberty $slice_liberty
  }
  unsuppress_message STA 1212

  read_verilog $netlist
  link_design $level

  # The SPEF comes after the constraints, so that the port loads reach the
  # reduced nets.
  read_sdc $constraints
  read_spef $spef

  # Sign-off's analysis settings, which are also the timer's defaults
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  report_parasitic_annotation
  foreach {side word} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) > 1.0} {
      fail "no constrained $word path"
    }
    puts [format "handoff_readback: worst %s %.4f ps" $word [expr {$worst * 1e12}]]
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 4 > $paths.$word.rpt
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Arguments and inputs
# ----------------------------------------------------------------------------
set usage "usage: scripts/handoff_readback.tcl HANDOFF_DIR ddp_slice|ddp_top func|shift SS|TT|FF SIGNOFF_REPORT.json OUT_DIR"
if {[llength $argv] != 6} {
  puts $usage
  exit 2
}
lassign $argv handoff level mode corner report out
if {$level ni {ddp_slice ddp_top} || $mode ni {func shift} || $corner ni {SS TT FF}} {
  puts $usage
  exit 2
}
set label "$level $mode $corner"
set handoff [file normalize $handoff]
set view    [dict get {SS slow TT typical FF fast} $corner]

set slice_lef     $handoff/ddp_slice/ddp_slice.lef
set slice_liberty $handoff/ddp_slice/ddp_slice_$view.lib
set netlist       $handoff/$level/6_final.v
set spef          $handoff/$level/$corner.spef
set constraints   $handoff/$level/${level}_${mode}_$corner.sdc
foreach file [list $slice_lef $slice_liberty $netlist $spef $constraints $report] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$label: missing $file"
  }
}
file mkdir $out
set out [file normalize $out]

# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------
set handle [open $report]
set text [read $handle]
close $handle
set signoff [dict create]
foreach word {setup hold} {
  set key ${word}_slack_${mode}_${corner}_ns
  if {![regexp "\"$key\":\\s*(-?\[0-9.eE+-\]+)" $text -> value]} {
    fail "$label: [file tail $report] has no $key"
  }
  dict set signoff $word [expr {$value * 1000.0}]
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Any warning or error is something the session could not read as written.
proc session {kind arguments} {
  global root out label
  set log $out/$kind.log
  set ::env(HANDOFF_READBACK_SESSION) $kind
  set ::env(HANDOFF_READBACK_ARGS) $arguments
  set status [catch {
    exec openroad -no_init -no_splash -threads 2 -exit [file join $root scripts handoff_readback.tcl] >& $log
  } message]
  unset ::env(HANDOFF_READBACK_SESSION) ::env(HANDOFF_READBACK_ARGS)

  set handle [open $log]
  set lines [split [string trimright [read $handle]] \n]
  close $handle
  set failure [lsearch -inline -regexp $lines {^handoff_readback: FAIL}]
  if {$failure ne ""} {
    fail "$label: [string range $failure 24 end] ($log)"
  }
  if {$status} {
    set last [lsearch -inline -regexp $lines {^(\[ERROR|Error)}]
    fail "$label: the $kind session stopped: [lindex [concat $last [list $message]] 0] ($log)"
  }
  foreach line $lines {
    if {[regexp {^(\[WARNING|\[ERROR|Warning|Error)} $line]} {
      fail "$label: $kind session: $line"
    }
  }
  return $lines
}

set lines [session views [list $slice_lef $slice_liberty]]
puts "handoff_readback: $label, slice views [file tail $slice_lef] and [file tail $slice_liberty]"
foreach line [lsearch -all -inline -regexp $lines {^(LEF|Liberty|Arcs|Untimed|Pins) }] {
  puts "  $line"
}

set lines [session timing [list $level $corner $netlist $spef $constraints $slice_lef $slice_liberty $out/paths]]
set readback [dict create]
foreach line $lines {
  if {[regexp {^handoff_readback: worst (setup|hold) (-?[0-9.]+) ps} $line -> word value]} {
    dict set readback $word $value
  }
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated $count
  }
}
if {[dict size $readback] != 2 || ![info exists unannotated]} {
  fail "$label: the timing session gave no worst slack or annotation count ($out/timing.log)"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
puts "handoff_readback: $label, [file tail $netlist], [file tail $spef] ($unannotated drivers without parasitics), [file tail $constraints]"
puts [format "  %-6s  %12s  %12s  %10s" slack sign-off read-back difference]
set failed 0
foreach word {setup hold} {
  set expected [dict get $signoff $word]
  set received [dict get $readback $word]
  set difference [expr {abs($received - $expected) < 0.0005 ? 0.0 : $received - $expected}]
  puts [format "  %-6s  %9.3f ps  %9.3f ps  %7.3f ps" $word $expected $received $difference]
  if {abs($difference) > 1.0} {
    set failed 1
  }
}
if {$failed} {
  fail "$label: read-back and sign-off differ by more than 1 ps"
}
puts "handoff_readback: PASS, $label agrees with sign-off within 1 ps"
