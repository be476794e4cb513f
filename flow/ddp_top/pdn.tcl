# ============================================================================
# pdn.tcl  Top power grid, M8/M9 mesh joined to the slices
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine rows and die mesh
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M9 at 10.8 um puts at least one strap of each net under every 16 um bump.
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
# The default V6 cut in the stack from the rails stands 34 nm from the next,
# and the rules ask for 45 nm.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Default V8 arrays between wide M8 and M9 straps break the cut spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# The slices' supply pins are M6 straps; the die's M7 straps cross them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ddp_slice \
  -orient {R0 MX} -halo {1.0 1.0 1.0 1.0}
# Default V6 arrays between M6 and M7 break the cut spacing.
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
