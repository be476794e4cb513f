# ============================================================================
# set_rc.tcl  Wire parasitics of the top for estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Units are kohm/um and fF/um. Resistance is the extraction rules' RESOVER
# value, which a fit of 8,948 routed nets of T10b over 50 um reproduced
# within 0.1%. Capacitance is the fit of the same nets against sign-off's
# SPEF, ground and coupling together.

# M1 carries no top-level routing, so its capacitance stays the platform's
set_layer_rc -layer M1 -resistance 3.1287E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 2.9713E-02 -capacitance 1.625E-01
set_layer_rc -layer M3 -resistance 3.1287E-02 -capacitance 1.468E-01
set_layer_rc -layer M4 -resistance 1.8037E-02 -capacitance 1.864E-01
set_layer_rc -layer M5 -resistance 1.8993E-02 -capacitance 1.571E-01
set_layer_rc -layer M6 -resistance 1.1880E-02 -capacitance 1.714E-01
# Only 0.7 mm of M7 signal wire in the fit, so its capacitance is loose (+-15%)
set_layer_rc -layer M7 -resistance 1.2510E-02 -capacitance 2.166E-01

# ----------------------------------------------------------------------------
# Placement estimate
# ----------------------------------------------------------------------------
# Layer mix of long nets (M2 32%, M3 8%, M4 45%, M6 14%). The placement
# estimate has no vias, so their 12% share of a long net's resistance is
# folded into the signal value.
set_wire_rc -signal -resistance 2.4976E-02 -capacitance 1.732E-01

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5 and above, so its estimate is taken from M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Mesh layers
# ----------------------------------------------------------------------------
# The platform gives the mesh layers no resistance, which stops the drop
# analysis of the final report (PSM-0021). Values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
