#!/bin/sh
# ============================================================================
# check_clock_tree_top.tcl  Top clock skew and insertion delay
# ============================================================================
#
# Usage: scripts/check_clock_tree_top.tcl DESIGN.odb [CORNER [SPEF [EDIT.tcl]]]
# CORNER is slow (default) or fast. Without a SPEF the wires are estimated
# from placement. EDIT.tcl, if given, changes the database in memory only.
# Slice views come from DDP_SLICE_VIEWS (default build/ddp_slice/views). \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
if {[llength $arguments] < 1 || [llength $arguments] > 4} {
  puts "usage: scripts/check_clock_tree_top.tcl DESIGN.odb \[CORNER \[SPEF \[EDIT.tcl\]\]\]"
  exit 2
}
lassign $arguments design corner spef edit
if {$corner eq ""} { set corner slow }
if {$spef eq "-"} { set spef "" }

set root  [file normalize [file join [file dirname [info script]] ..]]
set views [expr {[info exists ::env(DDP_SLICE_VIEWS)] ? $::env(DDP_SLICE_VIEWS) : "$root/build/ddp_slice/views"}]
set platform "$root/build/ddp_top/platform/asap7"

proc fail {text} {
  puts "check_clock_tree_top: FAIL, $text"
  exit 1
}

# Each slice clk pin must reach, with the slice's own insertion delay, the
# mean arrival at the spine registers within 5% of the period, and the spine
# registers of each clock must lie within the same window of each other.
set limit_ps 50.0

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
switch -- $corner {
  slow    { set tag SS }
  fast    { set tag FF }
  default { fail "corner $corner is neither slow nor fast" }
}
foreach path [list $design "$views/ddp_slice_$corner.lib" "$platform/setRC.tcl"] {
  if {![file readable $path]} { fail "cannot read $path" }
}
foreach path [list $spef $edit] {
  if {$path ne "" && ![file readable $path]} { fail "cannot read $path" }
}

set libraries {}
foreach library [glob -nocomplain "$platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${tag}_nldm_*.lib*"] {
  if {![string match *FAKE* $library]} {
    lappend libraries $library
  }
}
if {[llength $libraries] < 15} {
  fail "[llength $libraries] cell libraries for $tag in $platform"
}
foreach library $libraries {
  read_liberty -corner default $library
}
set slice_lib "$views/ddp_slice_$corner.lib"
read_liberty $slice_lib
read_db $design
if {$edit ne ""} {
  source $edit
}

# ----------------------------------------------------------------------------
# Slice insertion delay from its timing view
# ----------------------------------------------------------------------------
# write_timing_model gives the clk pin min_clock_tree_path and
# max_clock_tree_path. Their midpoint stands for the slice's registers, as
# the mean does for the spine's. A view without them has no inner tree.
set handle [open $slice_lib]
set text [read $handle]
close $handle
set scale 1.0
if {[regexp {time_unit\s*:\s*"1ns"} $text]} { set scale 1000.0 }
set paths {}
foreach side {min max} {
  if {[regexp "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;\\s*cell_rise\[^\"\]*\"(\[-0-9.eE+\]+)" $text -> value]} {
    lappend paths [expr {$value * $scale}]
  }
}
set insertion_seen [expr {[llength $paths] == 2}]
set insertion_ps [expr {$insertion_seen ? ([lindex $paths 0] + [lindex $paths 1]) / 2 : 0.0}]
if {[llength $paths] == 1} {
  fail "the slice view gives only one of min_ and max_clock_tree_path"
}

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------
set ::env(PLATFORM_DIR) $platform
set ::clock_tree_built 1
set ::env(DDP_CONSTRAINTS) "$root/constraints"
read_sdc "$root/constraints/ddp_top_func.sdc"
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  source "$root/flow/ddp_top/set_rc.tcl"
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
set misses 0
proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

foreach clock {clk ring_clk} {
  set times {}
  set untimed 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "ddp_slice"} continue
    set value [arrival $pin]
    if {$value eq ""} {
      incr untimed
      continue
    }
    lappend times $value
  }
  if {[llength $times] == 0} {
    miss "$clock reaches no spine register"
    continue
  }
  if {$untimed > 0} {
    miss "$untimed $clock register pins have no clock arrival"
  }
  set sorted [lsort -real $times]
  set early  [lindex $sorted 0]
  set late   [lindex $sorted end]
  set mean   [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set spread [expr {$late - $early}]
  set mean_of($clock) $mean
  set verdict [expr {$spread <= $limit_ps ? "ok  " : "MISS"}]
  if {$verdict eq "MISS"} { incr misses }
  puts [format "%s %-8s %5d spine registers  insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
    $verdict $clock [llength $times] $early $late $mean $spread]
}

if {$insertion_seen} {
  puts [format "note     slice insertion %.1f ps, midway between %.1f and %.1f ps" $insertion_ps {*}$paths]
} else {
  puts "note     the slice view gives no clock tree paths, so its insertion delay is taken as 0"
}
set slices 0
foreach inst [get_cells -filter "ref_name == ddp_slice"] {
  incr slices
  set name  [get_full_name $inst]
  set value [arrival [get_pins $name/clk]]
  if {$value eq ""} {
    miss "$name/clk has no clock arrival"
    continue
  }
  if {![info exists mean_of(clk)]} continue
  set effective [expr {$value + $insertion_ps}]
  set offset    [expr {$effective - $mean_of(clk)}]
  set verdict [expr {abs($offset) <= $limit_ps ? "ok  " : "MISS"}]
  if {$verdict eq "MISS"} { incr misses }
  puts [format "%s %-10s clk pin %6.1f ps + slice %6.1f = %6.1f ps, %+6.1f ps from the spine mean" \
    $verdict $name $value $insertion_ps $effective $offset]
}
if {$slices != 8} {
  miss "$slices slice instances, not 8"
}

puts "report   report_clock_skew -include_internal_latency, $corner corner"
report_clock_skew -setup -include_internal_latency -digits 1

if {$misses == 0} {
  puts "check_clock_tree_top: PASS"
  exit 0
}
puts "check_clock_tree_top: FAIL, $misses misses"
exit 1
