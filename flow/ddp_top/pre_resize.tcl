# ============================================================================
# pre_resize.tcl  Scan chains, buffer detours and scan_en ahead of repair
# ============================================================================

source [file join $::env(DDP_FLOW) scan_chains.tcl]
source [file join $::env(DDP_FLOW) chain_detours.tcl]

# Both modes hold scan_en by case analysis, so repair would leave its 5,000
# loads on the port. The hold is lifted for this stage only (the next stage
# reads the SDC again), so that repair_design builds a buffer tree for it.
unset_case_analysis [get_ports scan_en]
