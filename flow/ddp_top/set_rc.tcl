# ============================================================================
# set_rc.tcl  Wire parasitics of the top for estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5 and above, so its estimate is taken from M5.
set_wire_rc -clock -layer M5

# The platform gives the mesh layers no resistance, which stops the drop
# analysis of the final report (PSM-0021). Values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
