#!/usr/bin/env tclsh
# ============================================================================
# check_handoff_sdc.tcl  Hand-off SDC against the source constraints
# ============================================================================

# Run from tclsh, the script starts two OpenROAD sessions on itself, one
# for the source constraints and one for the hand-off file, and compares
# what each session writes back.

set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "check_handoff_sdc: FAIL, $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Session inside OpenROAD
# ----------------------------------------------------------------------------
if {[info exists ::env(HANDOFF_CHECK_SESSION)]} {
  lassign $::env(HANDOFF_CHECK_ARGS) side level corner netlist spef constraints written
  set platform $root/build/ddp_top/platform/asap7
  set views    $root/build/ddp_slice/views

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  if {$level eq "ddp_top"} {
    read_lef $views/ddp_slice.lef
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
    read_liberty $views/ddp_slice_[dict get {SS slow TT typical FF fast} $corner].lib
  }
  unsuppress_message STA 1212

  read_verilog $netlist
  link_design $level

  # The source constraints pick their reference registers from the
  # propagated tree on this extraction, as sign-off does.
  if {$side eq "source"} {
    read_spef $spef
    set ::clock_tree_built 1
    unset -nocomplain ::env(DDP_CONSTRAINTS)
  }

  cd $root
  if {$side eq "source"} {
    source $constraints
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  } else {
    read_sdc $constraints
  }
  puts "check_handoff_sdc: constraints end"

  write_sdc -no_timestamp -digits 6 $written
  exit 0
}

# ----------------------------------------------------------------------------
# Arguments and inputs
# ----------------------------------------------------------------------------
set usage "usage: scripts/check_handoff_sdc.tcl ddp_slice|ddp_top func|shift SS|TT|FF HANDOFF.sdc OUT_DIR \[NETLIST SPEF\]"
if {[llength $argv] != 5 && [llength $argv] != 7} {
  puts $usage
  exit 2
}
lassign $argv level mode corner handoff out netlist spef
if {$level ni {ddp_slice ddp_top} || $mode ni {func shift} || $corner ni {SS TT FF}} {
  puts $usage
  exit 2
}
set run [dict get {ddp_slice slice_eco ddp_top top_eco} $level]
if {$netlist eq ""} {
  set netlist $root/build/$level/results/asap7/$level/eco/6_final.v
  set spef    $root/build/signoff/$run/parasitics/$corner.spef
}
set source [file join $root constraints ${level}_$mode.sdc]
set label "$level $mode $corner"

foreach file [list $handoff $netlist $spef $source] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$label: missing $file"
  }
}
file mkdir $out
set handoff [file normalize $handoff]
set out     [file normalize $out]

# ----------------------------------------------------------------------------
# Stand-alone form of the hand-off file
# ----------------------------------------------------------------------------
# Every command must be an SDC command, so that no line is skipped or
# read as something else, and the file may not lean on the build machine.
set sdc_commands {
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
  set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
  set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
  set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
  set_resistance set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode
  set_wire_load_model set_wire_load_selection_group set_units
}
set handle [open $handoff]
set text [read $handle]
close $handle
set command ""
set number 0
set first 0
foreach line [split $text \n] {
  incr number
  if {$command eq "" && [regexp {^\s*#} $line]} {
    if {[regexp {\\$} $line]} {
      fail "$label: line $number is a comment that runs on into the next line"
    }
    continue
  }
  if {$command eq ""} {
    set first $number
  }
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*(\S+)} $command -> word]} {
    if {$word ni $sdc_commands} {
      fail "$label: line $first starts with $word, which is no SDC command"
    }
    if {[regexp {(^|[\s\{\"\[])/[A-Za-z]} $command] || [regexp {env\(|\[source\s} $command]} {
      fail "$label: line $first names a file or variable of the build machine"
    }
  }
  set command ""
}
if {$command ne ""} {
  fail "$label: the command from line $first never ends"
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
proc session {side constraints} {
  global level corner netlist spef out root label
  set written $out/$side.sdc
  set log     $out/$side.log
  file delete -force $written
  set ::env(HANDOFF_CHECK_SESSION) 1
  set ::env(HANDOFF_CHECK_ARGS) [list $side $level $corner $netlist $spef $constraints $written]
  set status [catch {
    exec openroad -no_init -no_splash -threads 2 -exit [file join $root scripts check_handoff_sdc.tcl] >& $log
  } message]
  unset ::env(HANDOFF_CHECK_SESSION) ::env(HANDOFF_CHECK_ARGS)

  set handle [open $log]
  set lines [split [read $handle] \n]
  close $handle
  if {$status || ![file isfile $written]} {
    set last [lsearch -all -inline -regexp $lines {^(\[ERROR|Error)}]
    fail "$label: the $side session stopped: [lindex [concat $last [list $message]] 0] ($log)"
  }

  # A warning is a line of the constraints, the netlist or the SPEF that
  # was not taken as written.
  if {[lsearch -exact $lines "check_handoff_sdc: constraints end"] < 0} {
    fail "$label: the $side session never read its constraints ($log)"
  }
  foreach line $lines {
    if {[regexp {^(\[WARNING|\[ERROR|Warning|Error)} $line]} {
      fail "$label: $side session: $line"
    }
  }
  return $written
}

# Logical lines of write_sdc output, continuations joined
proc statements {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach line [split [string map [list "\\\n" " "] $text] \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend found $line
    }
  }
  return $found
}

set expected [statements [session source $source]]
set received [statements [session handoff $handoff]]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
if {![llength [lsearch -all -regexp $expected {^create_clock }]]} {
  fail "$label: the source constraints gave no clock"
}
set counts [dict create]
foreach line $expected {
  dict incr counts $line 1
}
foreach line $received {
  dict incr counts $line -1
}
set missing {}
set extra {}
dict for {line count} $counts {
  if {$count > 0} {
    lappend missing $line
  } elseif {$count < 0} {
    lappend extra $line
  }
}
if {[llength $missing] || [llength $extra]} {
  puts "check_handoff_sdc: $label, [llength $missing] lines of the source constraints are not in [file tail $handoff], which has [llength $extra] others"
  foreach line [lrange $missing 0 9] {
    puts "  source:  $line"
  }
  foreach line [lrange $extra 0 9] {
    puts "  handoff: $line"
  }
  fail "$label: [file tail $handoff] differs from [file tail $source]"
}
puts "check_handoff_sdc: PASS, $label: [file tail $handoff] equals [file tail $source] in all [llength $expected] constraints"
