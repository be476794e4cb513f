# ============================================================================
# write_views.tcl  Abstract and Liberty view of the routed slice
# ============================================================================

# Run inside the slice's flow environment (make ... run), once for each
# corner: VIEW_CORNER is slow, typical or fast, VIEWS_DIR the output folder,
# VIEWS_DB and VIEWS_SPEF the routed database and its parasitics. Only one
# corner's Liberty is loaded, since with several the fast view takes the
# slow clock-to-output.

foreach name {VIEW_CORNER VIEWS_DIR VIEWS_DB VIEWS_SPEF VIEWS_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: write_views: $name is not set"
    exit 1
  }
}
set corner $::env(VIEW_CORNER)
set libraries [dict create \
  slow    $::env(SLOW_LIB_FILES) \
  typical $::env(TYPICAL_LIB_FILES) \
  fast    $::env(FAST_LIB_FILES)]
if {![dict exists $libraries $corner]} {
  puts "Error: write_views: no corner $corner"
  exit 1
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_clock_latency
report_checks -path_delay min_max -format end -group_path_count 3

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
file mkdir $::env(VIEWS_DIR)
set liberty [file join $::env(VIEWS_DIR) ddp_slice_$corner.lib]
write_timing_model -library_name ddp_slice_$corner -cell_name ddp_slice $liberty

# Input transition limit
# write_timing_model gives the pins no limit, so the top would leave long
# wires into the slice unrepaired and its sign-off would not see them.
if {![info exists ::slice_input_slew_limit]} {
  puts "Error: write_views: the views SDC sets no slice_input_slew_limit"
  exit 1
}
set handle [open $liberty]
set lines [split [read $handle] "\n"]
close $handle
# The supplies are listed as inputs too, and get no limit.
set inputs [dict create]
foreach port [all_inputs -no_clocks] {
  dict set inputs [get_full_name $port] 1
}
set limited {}
set pin ""
set text {}
foreach line $lines {
  lappend text $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> pin]} {
    continue
  }
  if {[dict exists $inputs $pin] && [regexp {^(\s*)direction : input;\s*$} $line -> indent]} {
    lappend text "${indent}max_transition : $::slice_input_slew_limit;"
    lappend limited $pin
  }
  set pin ""
}
if {[llength $limited] != [dict size $inputs]} {
  puts "Error: write_views: transition limit on [llength $limited] pins, [dict size $inputs] non-clock inputs"
  exit 1
}
set handle [open $liberty w]
puts -nonewline $handle [join $text "\n"]
close $handle
puts "write_views: max_transition $::slice_input_slew_limit ps on [llength $limited] input pins"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) ddp_slice.lef]
}
exit 0
