#!/bin/sh
# ============================================================================
# check_utilization.tcl  Slice utilization against its target
# ============================================================================
#
# Usage: scripts/check_utilization.tcl DESIGN.odb [TARGET_PCT [TOLERANCE_PCT]]
# The shell line below restarts the script under OpenROAD, which takes no
# script arguments, so they travel in CHECK_ARGS. \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
if {[llength $arguments] < 1 || [llength $arguments] > 3} {
  puts "usage: scripts/check_utilization.tcl DESIGN.odb \[TARGET_PCT \[TOLERANCE_PCT\]\]"
  exit 2
}
lassign $arguments design target tolerance
if {$target eq ""} {
  set target 52.0
}
if {$tolerance eq ""} {
  set tolerance 3.0
}
if {[file extension $design] ne ".odb" || ![file readable $design]} {
  puts "FAIL utilization: cannot read database $design"
  exit 1
}
read_db $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
  puts "FAIL utilization: $design has no core area"
  exit 1
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Standard cells (taps included) and macros count, fill and decap do not.
set cell_area  0.0
set macro_area 0.0
set cells  0
set macros 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7} [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

if {$cells == 0 || $macros == 0} {
  puts "FAIL utilization: $design holds $cells cells and $macros macros"
  exit 1
}
if {$unplaced} {
  puts "FAIL utilization: $unplaced instances are not placed"
  exit 1
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.1f um2  cells %d (%.1f um2)  macros %d (%.1f um2)" \
  $core_area $cells $cell_area $macros $macro_area]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "%s utilization: %.2f%%, target %.1f%% +/- %.1f" $verdict $utilization $target $tolerance]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
