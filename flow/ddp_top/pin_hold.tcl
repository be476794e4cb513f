# ============================================================================
# pin_hold.tcl  Delay buffers ahead of named slice input pins
# ============================================================================

# Flat timing of T24g read -4.4 ps of hold at FF from tx7_ready into slice
# 7's egress, where the top's timing on the slice's views read +13.7 ps:
# a view's hold constraint carries none of the slice's own derates. Each
# pin in ECO_HOLD_PINS gets one ECO_HOLD_CELL on its own branch of the
# net, so that no other load of the net is delayed. The tx_ready pins of
# T24g had 22 to 48 ps of setup at SS on the slice's views.

set cell $::env(ECO_HOLD_CELL)
set index 0
foreach name $::env(ECO_HOLD_PINS) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 890 "no pin $name for a hold buffer"
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
    -buffer_name eco_pin_hold_$index -net_name eco_pin_hold_net_$index
  utl::info FLW 891 "$cell ahead of $name"
  incr index
}
