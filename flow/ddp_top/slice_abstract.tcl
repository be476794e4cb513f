# ============================================================================
# slice_abstract.tcl  Abstract LEF of the placed slice
# ============================================================================

# Run inside the slice's flow environment (make ... run); SLICE_DB names
# the placed slice and SLICE_LEF_OUT the abstract to write.
read_db $::env(SLICE_DB)
write_abstract_lef -bloat_occupied_layers $::env(SLICE_LEF_OUT)
exit 0
