# ============================================================================
# check_clock_tree.tcl  Clock insertion delay and skew at the slice's sinks
# ============================================================================
#
# Run inside the flow's environment:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=... run RUN_SCRIPT=this \
#        CHECK_DB=routed.odb CHECK_SDC=mode.sdc [CHECK_SPEF=routed.spef] \
#        [CHECK_CORNER=slow|fast] [CHECK_CLOCK=clk]
# Reports the propagated arrival of the clock's rising edge at every
# register clock pin and every SRAM clock pin: least, greatest and mean
# insertion delay and the skew of each group. No skew target is set, so the
# check fails only where the figures cannot be had: no tree, no sinks, or a
# sink that the clock does not reach.

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL clock tree: $message"
}

foreach name {CHECK_DB CHECK_SDC SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL clock tree: $name is not set"
    exit 1
  }
}
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set clock_name [expr {[info exists ::env(CHECK_CLOCK)] ? $::env(CHECK_CLOCK) : "clk"}]
switch -- $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  default {
    puts "FAIL clock tree: no corner $corner"
    exit 1
  }
}
set files [list $::env(CHECK_DB) $::env(CHECK_SDC)]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  lappend files $::env(CHECK_SPEF)
}
foreach file $files {
  if {![file readable $file]} {
    puts "FAIL clock tree: cannot read $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CHECK_DB)
if {[ord::get_db_block] eq "NULL"} {
  puts "FAIL clock tree: $::env(CHECK_DB) holds no block"
  exit 1
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
  puts "FAIL clock tree: $::env(CHECK_SDC) defines no clock $clock_name"
  exit 1
}
set_propagated_clock $clock

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Registers are the clock pins of flip-flops and latches, clock gates
# aside. SRAM clock pins are the clock pins of the macros, write clocks too.
set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}
set registers {}
foreach pin [all_registers -clock_pins -clock $clock_name] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $block_masters || [string match ICG* $master]} {
    continue
  }
  lappend registers $pin
}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend srams $pin
    }
  }
}
if {![llength $registers]} {
  puts "FAIL clock tree: $clock_name reaches no register"
  exit 1
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Late rising arrival at each pin, in ps
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "no arrival of the clock at [get_full_name $pin] ($value)"
      continue
    }
    lappend found [list [get_full_name $pin] [expr {double($value)}]]
  }
  return $found
}

proc summary {label entries} {
  if {![llength $entries]} {
    return {}
  }
  set sorted [lsort -real -index 1 $entries]
  set least    [lindex $sorted 0]
  set greatest [lindex $sorted end]
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 1]}]
  }
  set mean [expr {$total / [llength $entries]}]
  puts [format "%-10s sinks %6d  insertion min %7.1f  max %7.1f  mean %7.1f  skew %6.1f ps" \
    $label [llength $entries] [lindex $least 1] [lindex $greatest 1] $mean \
    [expr {[lindex $greatest 1] - [lindex $least 1]}]]
  puts "           earliest [lindex $least 0]"
  puts "           latest   [lindex $greatest 0]"
  return [list [lindex $least 1] [lindex $greatest 1] $mean]
}

set register_arrivals [arrivals $registers]
set sram_arrivals     [arrivals $srams]

puts "clock $clock_name at the $corner corner, propagated, from $::env(CHECK_DB)"
set register_figures [summary registers $register_arrivals]
set sram_figures     [summary srams $sram_arrivals]
summary all [concat $register_arrivals $sram_arrivals]
if {[llength $register_figures] && [llength $sram_figures]} {
  puts [format "srams against the register mean: %+.1f to %+.1f ps" \
    [expr {[lindex $sram_figures 0] - [lindex $register_figures 2]}] \
    [expr {[lindex $sram_figures 1] - [lindex $register_figures 2]}]]
}
if {![llength $register_arrivals]} {
  fail "no register has an arrival of $clock_name"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "FAIL clock tree: $failures findings"
  exit 1
}
puts "PASS clock tree: $clock_name reaches [llength $register_arrivals] registers and [llength $sram_arrivals] SRAM clock pins"
exit 0
