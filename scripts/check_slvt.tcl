#!/bin/sh
# ============================================================================
# check_slvt.tcl  SLVT share of the standard cells
# ============================================================================
#
# Usage: scripts/check_slvt.tcl DESIGN.odb|NETLIST.v [LIMIT_PCT]
# The shell line below restarts the script under OpenROAD, which takes no
# script arguments, so they travel in CHECK_ARGS. \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
if {[llength $arguments] < 1 || [llength $arguments] > 2} {
  puts "usage: scripts/check_slvt.tcl DESIGN.odb|NETLIST.v \[LIMIT_PCT\]"
  exit 2
}
set design [lindex $arguments 0]
set limit  [expr {[llength $arguments] == 2 ? [lindex $arguments 1] : 25.0}]
if {![file readable $design]} {
  puts "FAIL slvt: cannot read $design"
  exit 1
}

# Physical-only cells (taps, fill, decap) carry no logic and are not counted.
set physical {^(TAPCELL|FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7}

# ----------------------------------------------------------------------------
# Count cells by threshold voltage
# ----------------------------------------------------------------------------
array set count {R 0 L 0 SL 0 SRAM 0}
set total 0
set unknown {}

proc tally {master} {
  upvar count count total total unknown unknown physical physical
  if {[regexp $physical $master]} {
    return
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> vt]} {
    lappend unknown $master
    return
  }
  incr count($vt)
  incr total
}

switch -- [file extension $design] {
  .odb {
    read_db $design
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      tally [$master getName]
    }
  }
  .v {
    set handle [open $design]
    set text [read $handle]
    close $handle
    foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(} $text] {
      tally $master
    }
  }
  default {
    puts "FAIL slvt: $design is neither an .odb nor a .v netlist"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $unknown]} {
  puts "FAIL slvt: [llength $unknown] cells of no known threshold voltage, first [lindex $unknown 0]"
  exit 1
}
if {$total == 0} {
  puts "FAIL slvt: no standard cells found in $design"
  exit 1
}

set share [expr {100.0 * $count(SL) / $total}]
puts [format "cells %d  RVT %d  LVT %d  SLVT %d  SRAM %d" $total $count(R) $count(L) $count(SL) $count(SRAM)]
if {$share > $limit} {
  puts [format "FAIL slvt: %.2f%% of cells are SLVT, limit %.1f%%" $share $limit]
  exit 1
}
puts [format "PASS slvt: %.2f%% of cells are SLVT, limit %.1f%%" $share $limit]
