# ============================================================================
# write_views.tcl  Abstract and Liberty view of the routed top
# ============================================================================

# Runs in the top's flow environment (make ... run), once a corner. Only
# that corner's libraries are loaded, the slices' own view included, since
# with several corners the fast view takes the slow delays and hides hold
# misses.

foreach name {VIEW_CORNER VIEWS_DIR VIEWS_DB VIEWS_SPEF VIEWS_SDC DDP_SLICE_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: write_views: $name is not set"
    exit 1
  }
}
set corner $::env(VIEW_CORNER)
set cell_libraries [dict create \
  slow    $::env(WC_NLDM_LIB_FILES) \
  typical $::env(TC_NLDM_LIB_FILES) \
  fast    $::env(BC_NLDM_LIB_FILES)]
if {![dict exists $cell_libraries $corner]} {
  puts "Error: write_views: no corner $corner"
  exit 1
}
set slice_library [file join $::env(DDP_SLICE_VIEWS) ddp_slice_$corner.lib]
foreach path [list $slice_library $::env(VIEWS_DB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
  if {![file readable $path]} {
    puts "Error: write_views: cannot read $path"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
foreach library [dict get $cell_libraries $corner] {
  read_liberty $library
}
read_liberty $slice_library
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_parasitic_annotation
report_clock_latency
report_checks -path_delay min_max -format end -group_path_count 3

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name ddp_top_$corner -cell_name ddp_top \
  [file join $::env(VIEWS_DIR) ddp_top_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) ddp_top.lef]
}
exit 0
