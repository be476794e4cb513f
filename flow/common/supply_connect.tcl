# ============================================================================
# supply_connect.tcl  Supply pins of cells added by repair
# ============================================================================

# Buffers from repair_design and the resizer arrive without supply
# connections, so the stored global connection rules are applied again.
global_connect
