# ============================================================================
# eco_route.tcl  Reroute of the nets in the router's markers
# ============================================================================

# Run inside the top's flow environment (make ... run) with FLOW_VARIANT set
# to the ECO's variant. ECO_DB is the routed database and ECO_DRC the
# router's violation report on it. Without markers the database is written
# unchanged. The result is written as the variant's
# 6_1_fill.odb, from which the flow's do-6_report and do-gds make the final
# views.

foreach name {ECO_DB ECO_DRC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "Error: eco_route: $name is not set or not readable"
    exit 1
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC_FILE)

# ----------------------------------------------------------------------------
# Signal nets of the markers
# ----------------------------------------------------------------------------
set block  [ord::get_db_block]
set handle [open $::env(ECO_DRC)]
set report [read $handle]
close $handle

set nets {}
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "Error: eco_route: no net $name in the database"
      exit 1
    }
    if {![$net isSpecial]} {
      dict set nets $name $net
    }
  }
}
puts "eco_route: [dict size $nets] signal nets in the markers"

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
if {[dict size $nets]} {
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco_route: route $name again"
  }
  global_route -end_incremental

  file mkdir $::env(REPORTS_DIR)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  global_connect
}

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
exit 0
