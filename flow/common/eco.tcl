# ============================================================================
# eco.tcl  Timing and slew repair on a routed level
# ============================================================================

# Run inside a level's flow environment (make ... run) with FLOW_VARIANT set
# to the ECO's variant: ECO_DB is the routed database, ECO_SPEF_SLOW and
# ECO_SPEF_FAST the extracted parasitics of each corner. ECO_TIE_REPAIR=1
# gives every tie load a tie cell of its own, ECO_DRC names the router's
# violation report, whose signal nets are routed again, and ECO_TNS_PERCENT
# limits setup repair to the worst endpoints. ECO_SIZE_ONLY=1 makes the
# pass swap threshold voltages and mend slew only, so that nearly every
# net keeps its extracted wires, and ECO_SIZE_ONLY=auto lets the
# extraction's slack decide. The repaired database is
# written as the variant's 6_1_fill.odb, from which the flow's do-6_report
# and do-gds make the final views.

set ::eco_dir [file dirname [file normalize [info script]]]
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
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# The level's repair margins, which the flow's later stages take from the
# SDC written after the clock tree. Without them T13g's repair left hold at
# five rx ports to slice registers at -2.7 ps in flat timing at FF.
if {[info exists ::env(DDP_FLOW_MARGINS)] && $::env(DDP_FLOW_MARGINS) ne ""} {
  source $::env(DDP_FLOW_MARGINS)
}

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}

# Size and pin shapes of a master. A swap of threshold voltage keeps them,
# so its cell neither moves nor needs new wires.
# Nets on the cells that repair adds have no extraction, and repair reads
# them as bare pins (EST-0027). est::estimate_parasitic_net leaves them so
# while the extraction is the only source, and with placement estimates
# set as the source the repair stops beside the incremental global route
# (EST-0104). Placement estimates would not serve in the band anyway: on
# T19e they put the worst path's arrival at 1,464.8 ps where the
# extraction read 1,681.1 ps, since its new nets were routed around the
# crowded tracks. Each pass is therefore judged on the next one's
# extraction.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set box [$mterm getBBox]
    lappend shapes [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $shapes
}

# ECO_SIZE_ONLY=auto makes a pass size cells only when the extraction
# leaves no hold miss and setup within 40 ps, which Vt swaps and sizing
# closed on T19f (-42.6 ps). The pass after the first then costs one
# detailed route or none, rather than two.
set size_only [expr {[info exists ::env(ECO_SIZE_ONLY)] && $::env(ECO_SIZE_ONLY) eq "1"}]
if {[info exists ::env(ECO_SIZE_ONLY)] && $::env(ECO_SIZE_ONLY) eq "auto"} {
  set setup_start [worst_slack -max]
  set hold_start  [worst_slack -min]
  set size_only [expr {$setup_start >= -40.0 && $hold_start >= 0.0}]
  puts [format "eco: setup %.1f ps, hold %.1f ps on the extraction, so %s" $setup_start $hold_start \
    [expr {$size_only ? "cells are only sized" : "every repair runs"}]]
}

remove_fillers
global_route -start_incremental

# Tie nets that repair merged after the floorplan can span the die.
if {[info exists ::env(ECO_TIE_REPAIR)] && $::env(ECO_TIE_REPAIR)} {
  foreach setting {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
    lassign $::env($setting) cell port
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation [expr {[info exists ::env(TIE_SEPARATION)] ? $::env(TIE_SEPARATION) : 0}] \
      $library/$cell/$port
  }
}

# A level's own changes ahead of repair
if {[info exists ::env(ECO_PRE_REPAIR_TCL)] && $::env(ECO_PRE_REPAIR_TCL) ne ""} {
  source $::env(ECO_PRE_REPAIR_TCL)
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Pins over their own slew limit, as sign-off reports them
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      # Brackets of an instance name are escaped, those of a bus pin not.
      set pin [get_pins -quiet [escaped $name]]
      if {$pin eq ""} {
        set pin [get_pins -quiet $name]
      }
      if {$pin eq ""} {
        utl::error FLW 888 "eco: no pin $name of the slew report"
      }
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      utl::error FLW 887 "eco: cannot read the slew report line '$line'"
    }
  }
  return $pins
}

# Scan flops cannot be sized, since SDF* is dont_use, so repair_design leaves
# a scan flop output whose routed wire is over the slew target (the Liberty
# limit of 320 ps less the 10% margin below), or over a slice pin's own
# limit of 150 ps (T16g: u_slice_7/cfg_wdata[1] at 163.6 ps through three
# passes). Such a net gets a buffer at its driver, which then drives the
# routed wire.
set slew_target 288.0
set violating {}
foreach pin [expr {$size_only ? {} : [slew_violators]}] {
  dict set violating [get_full_name [get_nets -of_objects $pin]] 1
}
set driver_buffers 0
foreach inst [expr {$size_only ? {} : [get_cells -filter "ref_name =~ SDF*"]}] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set net    [get_nets -quiet -of_objects $output]
  if {$net eq ""} {
    continue
  }
  set worst 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  if {$worst > $slew_target || [dict exists $violating [get_full_name $net]]} {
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

# A block input over its own slew limit gets a buffer beside the pin, so
# that the long wire ends on a cell input with the Liberty limit and the
# block pin sees a short wire. Sizing the driver cannot reach it: T16g's
# slews at u_slice_7/cfg_wdata[1] (163.6 ps), vr_data[38] and
# cfg_wdata[17], against the views' 150 ps, came from drivers already at
# BUFx24 and BUFx16f. This runs in every pass, since the passes before
# the last read their new wires without parasitics.
set pin_buffers 0
foreach pin [slew_violators] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$inst getMaster] isBlock] || [get_property $pin direction] ne "input"} {
    continue
  }
  set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set slew [get_property $pin slew_max]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
    -buffer_name eco_pin_buffer_$pin_buffers -net_name eco_pin_net_$pin_buffers
  puts [format "eco: buffer before %s, %.1f ps" [get_full_name $pin] $slew]
  incr pin_buffers
}
puts "eco: $pin_buffers block pins buffered"

# A pass that adds cells times their wires without parasitics, which read
# shorter than the routed wires: T14f's second pass ended at +10.3 ps on a
# path through its new wire buffers that sign-off read at -9.2 ps. The
# last pass therefore only swaps threshold voltages, so that no cell
# moves: T16g's last pass also sized 16 cells up, whose moves rerouted
# 327 nets, and sign-off read -1.1 ps where the pass had ended at +10.1
# ps. Hold, which needs new cells, is left to the passes before it. The
# setup repair comes first, since replace_cell needs the repair's set-up.
set tns_percent [expr {[info exists ::env(ECO_TNS_PERCENT)] ? $::env(ECO_TNS_PERCENT) : 100}]
# Weak buffers and gate clones stay out of the repair before hold. The
# router takes the new nets around the crowded band, and the repair reads
# them without wires: on T19e's worst path a BUFx2 slew buffer drove a
# wire that sign-off read at 148 ps, and a BUFx4 clone of a BUFx10 loaded
# a FIFO register's output with 7.8 fF, so that sign-off read -116.1 ps
# where the repair had ended at +10.0 ps.
set weak_buffers [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}]
if {$size_only} {
  repair_timing -setup -sequence vt_swap -setup_margin 10 -repair_tns $tns_percent
} else {
  set_dont_use $weak_buffers
  repair_design -slew_margin 10
  report_worst_slack -max
}

# repair_design judges some routed nets by wire-load models (EST-0027) and
# leaves them over the limit, T13's spine inverters to the slices' vr_
# pins at 327 ps among them. Their drivers are sized up within their
# threshold voltage until every pin of the net meets the target. Pins and
# wires stay, so the extraction still holds for the net. A block pin
# whose view gives it no slew limit is held to the Liberty limit: T13e's
# long spine wires reach slice pins at up to 692 ps.

proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set loads [slew_violators]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [escaped [$inst getName]]] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > 320.0} {
        lappend loads $pin
      }
    }
  }
}
set drivers {}
foreach pin $loads {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name $driver] $net
  }
}

# The size-only pass sizes these drivers too: T17's second pass left two
# placement buffers' inputs at up to 367.7 ps, which its third pass,
# skipping them, passed on to sign-off.
set sized 0
dict for {name net} $drivers {
  set inst    [get_cells -of_objects [get_pins [escaped $name]]]
  set current [get_lib_cells -of_objects $inst]
  set master  [get_name $current]
  if {[string match SDF* $master] || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    continue
  }
  regexp {_([A-Z]+)$} $master -> flavour
  set candidates {}
  foreach equivalent [sta::find_equiv_cells $current] {
    set candidate [get_name $equivalent]
    set usable [expr {[string match *_$flavour $candidate] && ![string match CK* $candidate]
                      && [get_property $equivalent area] > [get_property $current area]}]
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $candidate]} {
        set usable 0
      }
    }
    if {$usable} {
      lappend candidates [list [get_property $equivalent area] $candidate]
    }
  }
  set before_slew [net_slew $net]
  foreach candidate [lsort -real -index 0 $candidates] {
    replace_cell $inst [lindex $candidate 1]
    if {[net_slew $net] <= $slew_target} {
      break
    }
  }
  puts [format "eco: %s %s to %s, net slew %.0f to %.0f ps" [get_full_name $inst] $master \
    [get_name [get_lib_cells -of_objects $inst]] $before_slew [net_slew $net]]
  incr sized
}
puts "eco: $sized drivers sized up for slew"

# A net still over the target at its driver's largest size gets a buffer
# halfway between the driver and the loads over the target, and that
# buffer drives them, so that each side drives about half the wire: on
# T17f's extraction u_rep_west/_1011_ read 333 ps at INVx13, and on T19g's
# a BUFx24 left 17 pins of a shard 2 arbiter net at up to 355 ps.
set split_buffers 0
dict for {name net} $drivers {
  if {[net_slew $net] <= $slew_target} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set far {}
  foreach load $loads {
    if {[get_property $load slew_max] > $slew_target} {
      lappend far $load
    }
  }
  if {[llength $far] == 0} {
    set far $loads
  }
  if {[llength $far] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $far {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box  [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x1 [expr {$sum_x / [llength $far]}]
  set y1 [expr {$sum_y / [llength $far]}]
  set pin  [get_pins [escaped $name]]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box  [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set units [$block getDbUnitsPerMicron]
  set slew  [net_slew $net]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $far \
    -location [list [expr {($x0 + $x1) / 2 / $units}] [expr {($y0 + $y1) / 2 / $units}]] \
    -buffer_name eco_split_buffer_$split_buffers -net_name eco_split_net_$split_buffers
  puts [format "eco: buffer halfway along %s to %d of %d loads, %.0f ps" [get_full_name $net] \
    [llength $far] [llength $loads] $slew]
  incr split_buffers
}
puts "eco: $split_buffers long nets split"

# Pin swaps stay off. A swapped load sits on a pin that the extracted
# network does not reach, so repair reads no wire delay to it: T13e's
# repair moved a 145 um net onto pin C2 of an AO222 and read 53 ps where
# sign-off read 166 ps, and so ended at +10.2 ps against -65.0 ps.
if {$size_only} {
  report_worst_slack -max
  report_worst_slack -min
} else {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin 10 -repair_tns $tns_percent
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin 10 -repair_tns $tns_percent
  unset_dont_use $weak_buffers
  repair_timing -hold -hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
  report_worst_slack -max
  report_worst_slack -min
}

# Only new and resized cells move in legalization.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  set kept   [expr {[dict exists $before $name] && [dict get $before $name] eq $master}]
  if {!$kept && [dict exists $before $name] && [footprint [dict get $before $name]] eq [footprint $master]} {
    set kept 1
    incr swapped
  }
  if {$kept} {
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
puts "eco: [llength $changed] new or resized cells, $swapped threshold voltage swaps"

# Wires of every net on a changed cell are routed again, and so are those
# of its neighbours. ECO_REROUTE names further cells to treat so: the
# router can stop on an untouched pin that has lost its access point
# (DRT-1231) until that pin's wires are routed afresh.
source [file join $::eco_dir eco_route.tcl]
set reroute {}
foreach name [split [expr {[info exists ::env(ECO_REROUTE)] ? [string trim $::env(ECO_REROUTE)] : ""}]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "Error: eco: no instance $name to route again"
    exit 1
  }
  lappend reroute $inst
}
set dirty [eco_nets_near $block [concat $changed $reroute]]
if {[info exists ::eco_extra_nets]} {
  foreach net $::eco_extra_nets {
    dict set dirty [$net getName] $net
  }
}
if {[info exists ::env(ECO_DRC)]} {
  set handle [open $::env(ECO_DRC)]
  set markers [read $handle]
  close $handle
  set marked 0
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $markers] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts "Error: eco: no net $name of the router's markers"
        exit 1
      }
      if {![$net isSpecial]} {
        dict set dirty $name $net
        incr marked
      }
    }
  }
  puts "eco: $marked signal nets in the router's markers"
}
eco_destroy_wires $dirty
global_connect
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
  global_route -end_incremental -resistance_aware
} else {
  global_route -end_incremental
}

# With ECO_ROUTE_ALL = 1 every signal net is detailed-routed afresh from its
# guides. Patched routes of the slice stopped on DRT-1231 at untouched
# scan pins in their second iteration, again after each restart (S16e).
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "eco: wires of all $cleared routed signal nets destroyed"
}

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------
# The database as it goes into the router is kept, so that a route that
# stops on DRT-1231 can start again from here (eco_route.tcl).
write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco_grt.sdc

# The router takes two full passes over the die (20 minutes at the top),
# so it runs only when a net has lost its wires. The incremental global
# route takes them from every net on a cell whose master changed, a
# threshold voltage swap too: T20g's pass swapped 18 cells, skipped the
# route, and left 39 nets open. A swap ahead of the incremental route
# crashes in its callback (GlobalRouter::addDirtyNet).
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
puts "eco: $unrouted signal nets without wires"
if {[dict size $dirty] > 0 || $unrouted > 0} {
  eco_detailed_route
} else {
  puts "eco: no net to route again, detailed route skipped"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_worst_slack -max
report_worst_slack -min

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
exit 0
