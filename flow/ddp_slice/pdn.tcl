# ============================================================================
# pdn.tcl  Slice power grid, M1 to M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, straps on M5 (vertical) and M6 (horizontal). The M6
# straps are the slice's supply pins, which the top joins from M7.
# Most of the drop lies along the 18 nm rails between two M5 straps. With
# straps every 5.4 um the placed slice dropped 41 mV (5.8%) under the XOR
# trees of the FCS generator, at 202 mW from an input activity of 0.2.
# With M5 every 1.35 um the same estimate gives 10.9 mV, which meets the
# 0.75% share up to about 95 mW. M6 stays at 5.4 um: over the SRAMs, which
# block M1 to M4, it carries every horizontal crossing, and at 2.7 um the
# frame-buffer lanes overflowed in global routing.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 1.35 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro, picked up by the M5
# straps that pass over it.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_64x64} -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid sram -layers {M4 M5}
