# ============================================================================
# post_cts.tcl  Port budgets on the built tree, then repair
# ============================================================================

# The SDC is read again now that the tree exists, so that at_mean_arrival
# refers the port delays to the registers' mean clock arrival. The flow
# has dropped SDC_FILE by this stage, so the path comes in DESIGN_SDC_FILE.

set ::clock_tree_built 1
log_cmd source $::env(DESIGN_SDC_FILE)
if {[info exists ::env(DDP_FLOW_MARGINS)] && $::env(DDP_FLOW_MARGINS) ne ""} {
  log_cmd source $::env(DDP_FLOW_MARGINS)
}

estimate_parasitics -placement
repair_timing_helper

detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
