# ============================================================================
# save_layout.tcl  Layout and density pictures of a placed block
# ============================================================================
#
# Usage: LAYOUT_DB=DESIGN.odb LAYOUT_PNG=PICTURE.png [LAYOUT_DENSITY_PNG=MAP.png] \
#          QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/save_layout.tcl
# Paths must be absolute. Headless, the display controls are given to each
# save_image call, since gui::set_display_controls does not reach it.

read_db $::env(LAYOUT_DB)

set no_supply [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

save_image -width 1400 {*}$no_supply $::env(LAYOUT_PNG)

if {[info exists ::env(LAYOUT_DENSITY_PNG)]} {
  save_image -width 1400 {*}$no_supply \
    -display_option {{Heat Maps/Placement Density} true} $::env(LAYOUT_DENSITY_PNG)
}
