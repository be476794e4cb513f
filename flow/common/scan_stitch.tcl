# ============================================================================
# scan_stitch.tcl  Order scan flops into chains by location
# ============================================================================

# Chain k runs from port scan_in[k] through its flops to scan_out[k], for
# SCAN_CHAINS chains numbered from SCAN_FIRST_CHAIN. The flops are taken
# in a serpentine over horizontal bands of the core and cut into equal
# runs, so that each chain stays local. SDFH has only QN, so the shifted
# data inverts at every stage.

set chain_count [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 16}]
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set band_height [expr {[info exists ::env(SCAN_BAND_UM)] ? $::env(SCAN_BAND_UM) : 5.4}]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Net on a pin or port, created when there is none
proc net_of_iterm {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}
proc net_of_port {block port_name} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $port_name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flops in serpentine order
# ----------------------------------------------------------------------------
set band [expr {int($band_height * $dbu)}]
set entries {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend entries [list $row $key $inst]
}
set flops {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
  lappend flops [lindex $entry 2]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: $flop_count scan flops for $chain_count chains"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set buffer_cell [expr {[info exists ::env(SCAN_OUT_BUFFER)] ? $::env(SCAN_OUT_BUFFER) : "BUFx2_ASAP7_75t_R A Y"}]
lassign $buffer_cell buffer_name buffer_in buffer_out
set buffer_master [$db findMaster $buffer_name]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]

  set port_index [expr {$first_chain + $chain}]
  set previous [net_of_port $block "scan_in\[$port_index\]"]
  for {set index $first} {$index <= $last} {incr index} {
    set flop [lindex $flops $index]
    [$flop findITerm SI] connect $previous
    set previous [net_of_iterm $block [$flop findITerm QN] "[$flop getName]_scan_q"]
  }

  # The RTL ties scan_out low: drop that driver and buffer the last stage.
  # The tie cell stays until dead_ties.tcl removes it after global
  # placement, so that the placer sees the cells it always saw.
  set out_net [net_of_port $block "scan_out\[$port_index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port_index"]
  [$buffer findITerm $buffer_in] connect $previous
  [$buffer findITerm $buffer_out] connect $out_net
  lassign [[lindex $flops $last] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  lappend lengths [expr {$last - $first + 1}]
}

global_connect

puts "scan_stitch: $flop_count flops in $chain_count chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end]"
