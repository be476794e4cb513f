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
# The spine draws little, so its M7 straps stay narrow and leave tracks to
# the spine's signals.
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.288 -pitch 10.8 -offset 2.0
# M8 may be at most 2.0 um wide, so the mesh gains by pitch. Straps of
# 1.0 um and more need 1.0 um to the next strap.
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 4.0
# M9 at 10.8 um puts at least one strap of each net under every 16 um bump.
add_pdn_stripe -grid top -layer M9 -width 4.0   -spacing 1.0   -pitch 10.8 -offset 4.0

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
# The slices' supply pins are M6 straps, crossed by this grid's own M7
# straps, which replace the die's over each slice.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ddp_slice \
  -orient {R0 MX} -halo {1.0 1.0 1.0 1.0}
# The IR check joins each slice's single supply terminal to its M6 straps at
# the slice's centre line (93.285 um from its origin), so a whole slice's
# current enters there. One M7 pair straddles that line at 0.308 um either
# side, and the others follow at 10.8 um.
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.072 -pitch 10.8 -offset 6.577
# Default V6 arrays between M6 and M7 break the cut spacing.
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
