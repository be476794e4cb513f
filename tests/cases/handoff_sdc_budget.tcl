#!/usr/bin/env tclsh
# ============================================================================
# handoff_sdc_budget.tcl  Bad input: a hand-off SDC with one budget moved
# ============================================================================

# The first -max input delay of the file is raised by 10 ps, so that the
# hand-off check must find the copy unequal to the source constraints.
if {[llength $argv] != 2} {
  puts "usage: tests/cases/handoff_sdc_budget.tcl HANDOFF.sdc OUTPUT.sdc"
  exit 2
}
lassign $argv source target

set handle [open $source]
set text [read $handle]
close $handle

if {![regexp -indices {(?n)^set_input_delay [^\n]*-max +([0-9.]+)} $text -> budget]} {
  puts "handoff_sdc_budget: no -max input delay in $source"
  exit 1
}
set value [string range $text {*}$budget]
set text [string replace $text {*}$budget [expr {$value + 10}]]

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle $text
close $handle
puts "handoff_sdc_budget: input budget $value ps made [expr {$value + 10}] ps in $target"
