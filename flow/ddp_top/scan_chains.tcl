# ============================================================================
# scan_chains.tcl  Stitch the top's chains 128 to 135
# ============================================================================

# Chain 135 takes every ring_clk flop, chains 128 to 134 share the clk flops.
# Flops are ordered west to east in 5.4 um columns, alternating direction,
# so that each chain covers one stretch of the band. SDFH has only QN, so
# every stage inverts.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------
# Walks from the CLK pin back through buffers, inverters and clock gates to
# the clock port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

set column [expr {round(5.4 * $dbu)}]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set strip [expr {$x / $column}]
  set key   [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
  switch -- [clock_port [$inst findITerm CLK]] {
    clk      { lappend core_flops $key }
    ring_clk { lappend ring_flops $key }
    default  { utl::error FLW 841 "scan flop [$inst getName] has no clock port" }
  }
}

proc ordered {entries} {
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    lappend sorted [lindex $entry 2]
  }
  return $sorted
}
set core_flops [ordered $core_flops]
set ring_flops [ordered $ring_flops]
if {[llength $core_flops] < 7 || [llength $ring_flops] < 1} {
  utl::error FLW 842 "[llength $core_flops] clk and [llength $ring_flops] ring_clk scan flops"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc port_net {name} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $name]
  set net   [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# A buffer at the port's edge of the core, so that the long run between the
# port and its chain is an internal net that repair buffers like any other.
proc port_buffer {name port_pin} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set core   [$block getCoreArea]
  set shape  [lindex [[lindex [[$block findBTerm $port_pin] getBPins] 0] getBoxes] 0]
  set x [expr {min(max([$shape xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$shape yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]

  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc stitch {chain flops} {
  set block [ord::get_db_block]

  set input_buffer [port_buffer "scan_in_buffer_$chain" "scan_in\[$chain\]"]
  [$input_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$input_buffer findITerm Y] connect $previous

  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low. The tie gives way to the last stage, through
  # the port buffer where placement has added one.
  set out_net [port_net "scan_out\[$chain\]"]
  set driver  ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set edge_buffer $driver
    set out_net [[$edge_buffer findITerm A] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {[llength [$out_net getITerms]] + [llength [$out_net getBTerms]] != 2} {
    utl::error FLW 845 "scan_out\[$chain\] shares its net [$out_net getName]"
  }
  if {$driver ne ""} {
    if {![string match TIE* [[$driver getMaster] getName]]} {
      utl::error FLW 844 "scan_out\[$chain\] is driven by [$driver getName], not a tie"
    }
    odb::dbInst_destroy $driver
  }
  set buffer [port_buffer "scan_out_buffer_$chain" "scan_out\[$chain\]"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  utl::info FLW 843 "chain $chain: [llength $flops] flops"
}

set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last  [expr {($chain + 1) * $count / 7 - 1}]
  stitch [expr {128 + $chain}] [lrange $core_flops $first $last]
}
stitch 135 $ring_flops

global_connect
