# ============================================================================
# post_cts.tcl  Slice clock tree, then budgets and repair on the tree
# ============================================================================

source [file join $::env(DDP_FLOW) clock_leaf_split.tcl]
source [file join $::env(DDP_FLOW) slice_clock_tree.tcl]
source [file join $::env(DDP_ROOT) flow common post_cts.tcl]
