# ============================================================================
# eco_route.tcl  Detailed routing of a repaired level, and its restart
# ============================================================================

# eco.tcl sources this file for its procedures. Run on its own inside a
# level's flow environment (make ... run), it routes again from the
# database that eco.tcl kept ahead of its detailed route: ECO_ROUTE_DB is
# that database (5_4_eco_grt.odb, with its .sdc beside it), and
# ECO_REROUTE names the cells whose pins stopped the router (DRT-1231).
# Their wires and those of their neighbours are destroyed and routed
# afresh from the guides that the database holds. The result is written
# as the variant's 6_1_fill.odb, as eco.tcl writes it.

# Nets of the given cells and of every cell within ECO_NEIGHBOUR_REACH um
# (default 1) of them. The areas are binned in 10 um tiles, so that each
# cell is held only against the areas of its own tiles.
proc eco_nets_near {block insts} {
  set microns [expr {[info exists ::env(ECO_NEIGHBOUR_REACH)] ? $::env(ECO_NEIGHBOUR_REACH) : 1.0}]
  set reach [expr {round($microns * [$block getDbUnitsPerMicron])}]
  set tile  [expr {10 * [$block getDbUnitsPerMicron]}]
  set bins  {}
  foreach inst $insts {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    lassign $area x0 y0 x1 y1
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
      for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
        dict lappend bins $tx,$ty $area
      }
    }
  }
  set touched $insts
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box  [$inst getBBox]
    set near {}
    for {set tx [expr {[$box xMin] / $tile}]} {$tx <= [$box xMax] / $tile} {incr tx} {
      for {set ty [expr {[$box yMin] / $tile}]} {$ty <= [$box yMax] / $tile} {incr ty} {
        if {[dict exists $bins $tx,$ty]} {
          lappend near {*}[dict get $bins $tx,$ty]
        }
      }
    }
    foreach area $near {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend touched $inst
        break
      }
    }
  }
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc eco_destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets to route again"
}

# The router's stop on a pin without access point (DRT-1231) ends the run
# with status 3, which eco_run.sh takes as the cue for a restart.
proc eco_detailed_route {} {
  if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
                -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1} message]} {
    if {[string match *DRT-1231* $message]} {
      puts "eco: detailed route stopped on a pin without access point (DRT-1231)"
      exit 3
    }
    puts "Error: eco: detailed route failed: $message"
    exit 1
  }
}

if {[info exists ::env(ECO_ROUTE_DB)] && $::env(ECO_ROUTE_DB) ne ""} {
  set sdc [file rootname $::env(ECO_ROUTE_DB)].sdc
  foreach file [list $::env(ECO_ROUTE_DB) $sdc] {
    if {![file readable $file]} {
      puts "Error: eco_route: $file is not readable"
      exit 1
    }
  }
  source $::env(SCRIPTS_DIR)/load.tcl
  source_env_var_if_exists PLATFORM_TCL
  read_db $::env(ECO_ROUTE_DB)
  set block [ord::get_db_block]
  set cells {}
  foreach name [split [expr {[info exists ::env(ECO_REROUTE)] ? [string trim $::env(ECO_REROUTE)] : ""}]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "Error: eco_route: no instance $name to route again"
      exit 1
    }
    lappend cells $inst
  }
  if {[llength $cells] == 0} {
    puts "Error: eco_route: ECO_REROUTE names no cell"
    exit 1
  }
  # The destroyed nets are routed from the guides that the database holds,
  # which every net with two pins or more must have.
  set nets [eco_nets_near $block $cells]
  dict for {name net} $nets {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [llength [$net getGuides]] == 0} {
      puts "Error: eco_route: net $name has no global route guides"
      exit 1
    }
  }
  eco_destroy_wires $nets
  global_connect
  eco_detailed_route
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit 0
}
