# ============================================================================
# flat_sta.tcl  Flat timing of the top with every slice netlist
# ============================================================================
#
# Usage: FLAT_STA_MODE=func|shift FLAT_STA_CORNER=slow|fast \
#          sta -no_splash -threads 3 -exit scripts/flat_sta.tcl
# The FLAT_STA_* variables below override the final netlists and SPEFs of
# both levels. The summary ends in a verdict line: miss on negative setup
# or hold slack or on any pin over its slew or capacitance limit, else
# pass. The session fails on a missing file, a failed link, a scope whose
# SPEF leaves more than 5% of its drivers unannotated, an empty report
# section or a violator line that it cannot read.

set root    [file normalize [file join [file dirname [info script]] ..]]
set started [clock seconds]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc note {message} {
  puts "flat_sta: $message ([expr {[clock seconds] - $::started}] s)"
}

proc stop {message} {
  puts "flat_sta: FAIL, $message"
  exit 1
}

# Captured output of one report command
proc captured {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$status} {
    stop "$args: $message"
  }
  return $text
}

set mode    [setting FLAT_STA_MODE func]
set corner  [setting FLAT_STA_CORNER slow]
set paths   [setting FLAT_STA_PATHS 5]
set slices  8
set results_top   $root/build/ddp_top/results/asap7/ddp_top/base
set results_slice $root/build/ddp_slice/results/asap7/ddp_slice/base

set top_netlist   [setting FLAT_STA_TOP_NETLIST   $results_top/6_final.v]
set slice_netlist [setting FLAT_STA_SLICE_NETLIST $results_slice/6_final.v]
set top_spef      [setting FLAT_STA_TOP_SPEF      $results_top/6_final.spef]
set slice_spef    [setting FLAT_STA_SLICE_SPEF    $results_slice/6_final.spef]
set platform      [setting FLAT_STA_PLATFORM      $root/build/ddp_slice/platform/asap7]
set out           [setting FLAT_STA_OUT           $root/build/flat_sta/${mode}_$corner]
set sdc           $root/constraints/ddp_top_$mode.sdc

if {$mode ni {func shift}} {
  stop "mode $mode is neither func nor shift"
}
if {$corner ni {slow fast}} {
  stop "corner $corner is neither slow nor fast"
}
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing $file"
  }
}
file mkdir $out
set report_file $out/report.txt
set summary_file $out/summary.txt
file delete -force $report_file $summary_file

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# The platform's WC_NLDM_LIB_FILES and BC_NLDM_LIB_FILES for each threshold
# voltage, with the two SRAM views that both corners share.
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
  }
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
# The kit's timing groups from output ports (STA-1212) are harmless.
suppress_msg 1212
foreach library $libraries {
  if {![file isfile $library]} {
    stop "missing $library"
  }
  if {[catch {read_liberty $library} message]} {
    stop "read_liberty $library: $message"
  }
}

# ----------------------------------------------------------------------------
# Netlists and link
# ----------------------------------------------------------------------------
foreach netlist [list $slice_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    stop "read_verilog $netlist: $message"
  }
}
if {[catch {link_design -no_black_boxes ddp_top} message]} {
  stop "link of ddp_top failed: $message"
}
if {[catch {sta::top_instance} top] || $top eq "NULL"} {
  stop "link of ddp_top failed: $top"
}
for {set slice 0} {$slice < $slices} {incr slice} {
  set instance [get_cells -quiet u_slice_$slice]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "ddp_slice"} {
    stop "u_slice_$slice is not an instance of the ddp_slice netlist"
  }
}
set leaf_count [llength [get_cells -hierarchical -quiet *]]
note "linked ddp_top with $slices slice netlists, $leaf_count cells"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Reader warnings (a node or pin the netlist lacks) are counted by file.
set spef_warnings [dict create top 0 slice 0]
set text [captured read_spef $top_spef]
puts -nonewline $text
dict set spef_warnings top [regexp -all -line {^Warning} $text]
for {set slice 0} {$slice < $slices} {incr slice} {
  set text [captured read_spef -path u_slice_$slice $slice_spef]
  puts -nonewline $text
  dict incr spef_warnings slice [regexp -all -line {^Warning} $text]
}

note "read the SPEF of the top and of $slices slice copies"

# Drivers by scope: the top's own nets and each slice copy. The slice
# netlist is flat, so its cells sit one level below each instance.
proc output_pins {pattern} {
  return [llength [get_pins -quiet -filter "direction == output" $pattern]]
}
proc scope_of {name} {
  if {[regexp {^(u_slice_[0-9]+)/} $name -> scope]} {
    return $scope
  }
  return top
}
set drivers [dict create top [expr {[output_pins *] - [output_pins u_slice_*/*] + [llength [all_inputs]]}]]
for {set slice 0} {$slice < $slices} {incr slice} {
  dict set drivers u_slice_$slice [output_pins u_slice_$slice/*/*]
}

set annotation [captured report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_total]} {
  stop "no driver count in report_parasitic_annotation"
}
set unannotated [dict map {scope count} $drivers {expr 0}]
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Found} $line]} {
    set listing 0
    continue
  }
  if {$listing && [regexp {^\s+(\S+)} $line -> name]} {
    dict incr unannotated [scope_of $name]
  }
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_total
set annotation_lines [list [format "  %d partially annotated drivers, %d warnings reading the top SPEF, %d reading the slice SPEF" \
  [expr {[info exists partial_total] ? $partial_total : 0}] [dict get $spef_warnings top] [dict get $spef_warnings slice]]]
set poorly_annotated {}
dict for {scope count} $drivers {
  set missing [dict get $unannotated $scope]
  if {$count == 0} {
    stop "no drivers found in $scope"
  }
  set share [expr {100.0 * $missing / $count}]
  lappend annotation_lines [format "  %-10s  %8d drivers  %6d unannotated  %5.1f%%" $scope $count $missing $share]
  if {$share > 5.0} {
    lappend poorly_annotated $scope
  }
}
if {[llength $poorly_annotated]} {
  puts [join $annotation_lines "\n"]
  stop "the SPEF leaves more than 5% of the drivers unannotated in [join $poorly_annotated {, }]"
}

note "annotation checked"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC counts port budgets from the propagated tree once this is set.
# Ideal clocks serve only dry runs on a top without its tree.
set clocks [setting FLAT_STA_CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
  stop "FLAT_STA_CLOCKS is $clocks, not propagated or ideal"
}
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set ::env(DDP_CONSTRAINTS) $root/constraints

# The slices' registers are hidden from at_mean_arrival while the SDC is
# read, so that the port budgets count from the mean clock arrival of the
# spine registers alone, as in sign-off, where each slice is a Liberty view.
rename ::sta::all_registers ::sta::all_registers_of_design
proc ::sta::all_registers {args} {
  lmap object [all_registers_of_design {*}$args] {
    if {[scope_of [get_full_name $object]] ne "top"} continue
    set object
  }
}
if {[catch {read_sdc $sdc} message]} {
  stop "read_sdc $sdc: $message"
}
set budget_means {}
foreach clock [all_clocks] {
  lappend budget_means [format "%s %.1f ps" [get_name $clock] [mean_clock_arrival $clock]]
}
rename ::sta::all_registers {}
rename ::sta::all_registers_of_design ::sta::all_registers

if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
note "read $sdc"

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
set spine_clock_pins {}
set slice_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[scope_of [get_full_name $pin]] eq "top"} {
    lappend spine_clock_pins $pin
  } else {
    lappend slice_clock_pins $pin
  }
}
set spine_data_pins {}
set slice_data_pins {}
foreach pin [all_registers -data_pins] {
  if {[scope_of [get_full_name $pin]] eq "top"} {
    lappend spine_data_pins $pin
  } else {
    lappend slice_data_pins $pin
  }
}
set slice_inputs {}
foreach pin [get_pins -quiet -filter "direction == input" u_slice_*/*] {
  if {![string match */clk [get_full_name $pin]]} {
    lappend slice_inputs $pin
  }
}
set slice_outputs [get_pins -quiet -filter "direction == output" u_slice_*/*]
if {![llength $slice_inputs] || ![llength $slice_outputs]} {
  stop "no slice pins to report through"
}
if {![llength $spine_clock_pins] || ![llength $slice_clock_pins]} {
  stop "[llength $spine_clock_pins] spine and [llength $slice_clock_pins] slice register clock pins"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set summary {}
lappend summary "flat_sta  ddp_top, mode $mode, corner $corner, $clocks clocks[expr {[info exists ::env(FLAT_STA_LABEL)] ? ", $::env(FLAT_STA_LABEL)" : ""}]"
lappend summary "  top netlist    $top_netlist"
lappend summary "  slice netlist  $slice_netlist (u_slice_0 to u_slice_[expr {$slices - 1}])"
lappend summary "  top SPEF       $top_spef"
lappend summary "  slice SPEF     $slice_spef, read under each instance"
lappend summary "  $leaf_count cells, [llength $spine_clock_pins] spine and [llength $slice_clock_pins] slice register clock pins"
lappend summary "  port budgets from the spine registers' mean arrival: [join $budget_means {, }]"
lappend summary "Annotation"
lappend summary {*}$annotation_lines

proc slack_line {label side} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  if {$worst > 1e29 || $worst < -1e29} {
    stop "$label: no constrained path"
  }
  return [format "  %-6s  WNS %9.1f ps  TNS %12.1f ps  %6d violating endpoints" $label \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $count]
}
lappend summary "Slack"
lappend summary [slack_line setup max]
lappend summary [slack_line hold min]

set report [open $report_file w]
proc section {title text} {
  upvar report report
  note "section $title"
  puts $report "\n# $title\n"
  puts $report $text
  if {[string match "*No paths found*" $text] || ![regexp {slack} $text]} {
    stop "empty report section: $title"
  }
  return $text
}

# First line of each path: start, end and slack
proc path_summary {text} {
  set lines {}
  set start ""
  set end ""
  foreach line [split $text "\n"] {
    regexp {^Startpoint: (\S+)} $line -> start
    regexp {^Endpoint: (\S+)} $line -> end
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      lappend lines [format "    %9.1f  %s -> %s" $slack $start $end]
    }
  }
  return $lines
}

set fields {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
foreach {side label} {max setup min hold} {
  set text [section "Worst $label paths" \
    [captured report_checks -path_delay $side -group_path_count $paths {*}$fields]]
  lappend summary "Worst $label paths"
  lappend summary {*}[path_summary $text]
}

# Spine and slice registers in both directions
foreach {side label} {max setup min hold} {
  foreach {title from to} [list \
      "spine to slice registers" $spine_clock_pins $slice_data_pins \
      "slice to spine registers" $slice_clock_pins $spine_data_pins] {
    set text [section "$label, $title" \
      [captured report_checks -path_delay $side -from $from -to $to -group_path_count $paths {*}$fields]]
    lappend summary "Worst $label, $title"
    lappend summary {*}[path_summary $text]
  }
  foreach {title through} [list \
      "into the slices" $slice_inputs \
      "out of the slices" $slice_outputs] {
    set text [section "$label, $title" \
      [captured report_checks -path_delay $side -through $through -group_path_count $paths {*}$fields]]
    lappend summary "Worst $label, $title"
    lappend summary {*}[path_summary $text]
  }
}

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# Sign-off on the slice's views sees neither the slice's wire behind a
# boundary pin nor the top's wire in front of it, so both limits are
# judged here on the whole net.
proc violators {check count_command} {
  upvar report report
  set count [sta::$count_command]
  set text [captured report_check_types -$check -violators -digits 1]
  puts $report "\n# [string map {_ " "} $check] violators\n"
  puts $report $text
  set rows {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
      stop "unread $check line: $line"
    }
    lappend rows [list $pin $limit $value $slack]
  }
  if {[llength $rows] != $count} {
    stop "$check: [llength $rows] violator lines against $count violations"
  }
  return $rows
}

set electrical_misses 0
foreach {check count_command unit} {
    max_slew        max_slew_violation_count        ps
    max_capacitance max_capacitance_violation_count fF} {
  note "section $check"
  set rows [violators $check $count_command]
  incr electrical_misses [llength $rows]
  lappend summary [format "%-16s %6d pins over" [string map {max_ "Max "} $check] [llength $rows]]
  foreach row [lrange $rows 0 9] {
    lassign $row pin limit value slack
    lappend summary [format "    %9.1f  %s (%.1f %s, limit %.1f)" $slack $pin $value $unit $limit]
  }
}
close $report

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set misses {}
if {[sta::worst_slack_cmd max] < 0} {
  lappend misses setup
}
if {[sta::worst_slack_cmd min] < 0} {
  lappend misses hold
}
if {$electrical_misses} {
  lappend misses "$electrical_misses slew or capacitance"
}
if {[llength $misses]} {
  lappend summary "verdict miss: [join $misses {, }]"
} else {
  lappend summary "verdict pass"
}

set handle [open $summary_file w]
puts $handle [join $summary "\n"]
close $handle
puts [join $summary "\n"]
puts "flat_sta: done, $summary_file"
exit 0
