# ============================================================================
# eco.tcl  Timing and slew repair on the routed slice
# ============================================================================

# Run inside the slice's flow environment (make ... run) with FLOW_VARIANT
# set to the ECO's variant: ECO_DB is the routed database, ECO_SPEF_SLOW and
# ECO_SPEF_FAST the extracted parasitics of each corner. The repaired
# database is written as the variant's 6_1_fill.odb, from which the flow's
# do-6_report and do-gds make the final views.

foreach name {ECO_DB ECO_SPEF_SLOW ECO_SPEF_FAST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "Error: eco: $name is not set or not readable"
    exit 1
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ----------------------------------------------------------------------------
# Routed design with extracted parasitics
# ----------------------------------------------------------------------------
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Scan flops cannot be sized, since SDF* is dont_use, so repair_design leaves
# a scan flop output whose routed wire is over the slew target (the Liberty
# limit of 320 ps less the 10% margin below). Such a net gets a buffer at
# its driver, which then drives the routed wire.
set slew_target 288.0
set driver_buffers 0
foreach inst [get_cells -filter "ref_name =~ SDF*"] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set net    [get_nets -quiet -of_objects $output]
  if {$net eq ""} {
    continue
  }
  set worst 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  if {$worst > $slew_target} {
    set box [[sta::sta_to_db_inst $inst] getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -location [list $x $y] \
      -buffer_name eco_slew_buffer_$driver_buffers -net_name eco_slew_net_$driver_buffers
    puts [format "eco: buffer on %s after %s, %.0f ps" [get_full_name $net] [get_full_name $output] $worst]
    incr driver_buffers
  }
}
puts "eco: $driver_buffers scan flop outputs buffered"

repair_design -slew_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5

# Only new and resized cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] new or resized cells"

# Wires of every net on a changed cell are routed again, and so are those
# of its neighbours. ECO_REROUTE names further cells to treat so: the
# router can stop on an untouched pin that has lost its access point
# (DRT-1231) until that pin's wires are routed afresh.
set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set touched $changed
foreach name [split [expr {[info exists ::env(ECO_REROUTE)] ? [string trim $::env(ECO_REROUTE)] : ""}]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "Error: eco: no instance $name to route again"
    exit 1
  }
  lappend changed $inst
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend touched $inst
      break
    }
  }
}
set dirty {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $dirty] nets to route again"
global_connect
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_worst_slack -max
report_worst_slack -min

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
exit 0
