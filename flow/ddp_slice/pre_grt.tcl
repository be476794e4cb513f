# ============================================================================
# pre_grt.tcl  Global routing capacity over the table ways
# ============================================================================

# The spine-edge cfg and vr pins stand above the table ways, where M3 is
# blocked and M5 alone runs down over the SRAMs beside straps every
# 1.35 um. At the stock derate of 0.25 three gcells at the pins stayed one
# over after 30 extra iterations (6 overflows), with M5 at 18% usage.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.10

# Hold repair after the global route
source [file join [file dirname [file normalize [info script]]] hold_cells.tcl]
