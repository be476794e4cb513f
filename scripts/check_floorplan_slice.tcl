#!/bin/sh
# ============================================================================
# check_floorplan_slice.tcl  Placed slice against its designed floorplan
# ============================================================================
#
# Usage: scripts/check_floorplan_slice.tcl DESIGN.odb [CONFIG.mk]
# CONFIG.mk defaults to flow/ddp_slice/config.mk of this repository.
# The shell line below restarts the script under OpenROAD, which takes no
# script arguments, so they travel in CHECK_ARGS. \
CHECK_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
if {[llength $arguments] < 1 || [llength $arguments] > 2} {
  puts "usage: scripts/check_floorplan_slice.tcl DESIGN.odb \[CONFIG.mk\]"
  exit 2
}
set root   [file dirname [file dirname [file normalize [info script]]]]
set design [lindex $arguments 0]
set config [expr {[llength $arguments] == 2 ? [lindex $arguments 1] : "$root/flow/ddp_slice/config.mk"}]

set failures 0
proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL floorplan: $message"
}

# ----------------------------------------------------------------------------
# Designed values
# ----------------------------------------------------------------------------
set bottom_layer     M1
set top_layer        M6
set table_band_um    90.0
set buffer_band_um   46.0
set table_channel    {11.5 13.0}
set buffer_channel   {13.5 15.0}
set scan_chains      16

# Port edge and half of the die for each port pattern (first match wins)
set pin_rules {
  {rx_*       south west}
  {st_*       south west}
  {scan_in*   south west}
  {scan_out*  south west}
  {tx_*       south east}
  {lq_*       north any}
  {lk_*       north any}
  {vd_*       north any}
  {vr_*       north any}
  {cfg_*      north any}
  {ts_tick    north any}
  {clk        north any}
  {srst_n     north any}
  {scan_en    north any}
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
if {![file readable $config]} {
  puts "FAIL floorplan: cannot read flow settings $config"
  exit 1
}
set handle [open $config]
array set setting {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $handle

foreach name {DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![info exists setting($name)] || $setting($name) eq ""} {
    puts "FAIL floorplan: $config does not set $name"
    exit 1
  }
}
if {$setting(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $setting(MAX_ROUTING_LAYER), the slice routes on M1 to $top_layer"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
if {[file extension $design] ne ".odb" || ![file readable $design]} {
  puts "FAIL floorplan: cannot read database $design"
  exit 1
}
read_db $design
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
lassign [box_um $die]  die_x0 die_y0 die_x1 die_y1
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1

foreach {name actual} [list DIE_AREA [list $die_x0 $die_y0 $die_x1 $die_y1] CORE_AREA [list $core_x0 $core_y0 $core_x1 $core_y1]] {
  foreach want $setting($name) have $actual {
    if {$want eq "" || $have eq "" || abs($want - $have) > 0.3} {
      fail "$name is {$setting($name)} in the flow settings and {$actual} in the database"
      break
    }
  }
}

set top_level    [[$tech findLayer $top_layer] getRoutingLevel]
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set min_layer [$tech findLayer $setting(MIN_ROUTING_LAYER)]
if {$min_layer eq "NULL" || [$min_layer getRoutingLevel] < $bottom_level || [$min_layer getRoutingLevel] > $top_level} {
  fail "MIN_ROUTING_LAYER is $setting(MIN_ROUTING_LAYER), outside $bottom_layer to $top_layer"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

set ways  [macros_of $block fakeram_256x64]
set lanes [macros_of $block fakeregfile_64x64]
if {[llength $ways] != 8} {
  fail "[llength $ways] fakeram_256x64 instances, the table has 8 ways"
}
if {[llength $lanes] != 4} {
  fail "[llength $lanes] fakeregfile_64x64 instances, the frame buffer has 4 lanes"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != [llength $ways] + [llength $lanes]} {
  fail "[llength $macros] macros, of which [expr {[llength $macros] - [llength $ways] - [llength $lanes]}] are neither a way nor a lane"
}

foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail "$name ($x0 $y0 $x1 $y1) lies outside the core"
  }
}

# Pairs face each other: the mirrored (MY) macro west, its partner (R0) east
proc check_pairs {group label band_test channel_range} {
  lassign $channel_range channel_min_um channel_max_um
  foreach {west east} $group {
    foreach inst [list $west $east] orient {MY R0} {
      if {[$inst getOrient] ne $orient} {
        fail "[$inst getName] is [$inst getOrient], its place in the $label pairs wants $orient"
      }
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      if {![expr $band_test]} {
        fail "[$inst getName] ($x0 $y0 $x1 $y1) lies outside the $label band"
      }
    }
    lassign [box_um [$west getBBox]] west_x0 west_y0 west_x1 west_y1
    lassign [box_um [$east getBBox]] east_x0 east_y0 east_x1 east_y1
    set channel [expr {$east_x0 - $west_x1}]
    if {abs($west_y0 - $east_y0) > 0.3 || $channel < $channel_min_um || $channel > $channel_max_um} {
      fail [format "%s and %s do not face across a %.1f to %.1f um channel (%.2f um, rows at %.2f and %.2f)" \
        [$west getName] [$east getName] $channel_min_um $channel_max_um $channel $west_y0 $east_y0]
    }
  }
}
check_pairs $ways  table  {$y0 >= $::core_y1 - $::table_band_um} $table_channel
check_pairs $lanes buffer {$y1 <= $::core_y0 + $::buffer_band_um} $buffer_channel

# No two macros overlap
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------
# No standard cell may sit within the row halo around a macro. One database
# unit of slack allows for cells that abut the halo edge.
set halo_x [expr {round($setting(MACRO_ROWS_HALO_X) * $dbu) - 1}]
set halo_y [expr {round($setting(MACRO_ROWS_HALO_Y) * $dbu) - 1}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set intruders 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout macro x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within the halo of $macro"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie within macro halos"
}
if {$cells == 0} {
  fail "no standard cells in $design"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die_mid [expr {($die_x0 + $die_x1) / 2.0}]
set edge_slack 0.01
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    continue
  }

  # Supply pins: the M6 straps
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_layer} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName], not $top_layer"
        }
      }
    }
    continue
  }

  set rule {}
  foreach candidate $pin_rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {![llength $rule]} {
    fail "port $name has no designed edge"
    continue
  }
  lassign $rule pattern want_edge want_half

  foreach bpin $bpins {
    if {![llength [$bpin getBoxes]]} {
      fail "port $name has a pin without shapes"
    }
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "port $name is on [$layer getName], above $top_layer"
      }
      lassign [box_um $box] x0 y0 x1 y1
      if {abs($y0 - $die_y0) < $edge_slack} {
        set edge south
      } elseif {abs($y1 - $die_y1) < $edge_slack} {
        set edge north
      } elseif {abs($x0 - $die_x0) < $edge_slack} {
        set edge west
      } elseif {abs($x1 - $die_x1) < $edge_slack} {
        set edge east
      } else {
        set edge inside
      }
      set half [expr {($x0 + $x1) / 2.0 < $die_mid ? "west" : "east"}]
      if {$edge ne $want_edge || ($want_half ne "any" && $half ne $want_half)} {
        fail "port $name is on the $edge edge ($half half), designed for $want_edge $want_half"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Every supply pin of every instance sits on a supply net of its kind, and
# each supply net has grid shapes no higher than the top layer.
foreach {net_name kind} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ne $kind} {
    fail "no $kind net $net_name"
    continue
  }
  set shapes 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      incr shapes
      if {[$sbox isVia]} {
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "$net_name has grid shapes on [$layer getName], above $top_layer"
        break
      }
    }
  }
  if {$shapes == 0} {
    fail "$net_name has no grid"
  }
}
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supply
      if {$open_supply <= 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_supply > 5} {
  fail "[expr {$open_supply - 5}] more supply pins are not on a supply net"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Once routed, every signal and clock wire and via lies on M1 to M6.
proc level_name {tech level} {
  set layer [$tech findRoutingLayer $level]
  return [expr {$layer eq "NULL" ? "level $level" : [$layer getName]}]
}
set routed_nets 0
set high_nets 0
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set worst 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set layer [$via getTopLayer]
    } else {
      set layer [$decoder getLayer]
    }
    if {$layer eq "NULL"} {
      continue
    }
    set level [$layer getRoutingLevel]
    if {$level > $worst} {
      set worst $level
    }
  }
  if {$worst > $top_level} {
    incr high_nets
    if {$high_nets <= 5} {
      fail "net [$net getName] is routed on [level_name $tech $worst], above $top_layer"
    }
  }
}
odb::delete_dbWireDecoder $decoder
if {$high_nets > 5} {
  fail "[expr {$high_nets - 5}] more nets are routed above $top_layer"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain runs from scan_in[k] through scan flops (SI) to scan_out[k],
# possibly through buffers and inverters that repair inserted.
proc relay {inst} {
  return [regexp {^(BUF|INV|HB)[A-Za-z0-9]*_ASAP7} [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
# Scan flops whose SI the net reaches, and whether it reaches the port
proc follow {net port_name} {
  set flops {}
  set reached 0
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        set reached 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      } elseif {[relay $inst]} {
        lappend pending [output_net $inst]
      }
    }
  }
  return [list $flops $reached]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[string match *sync_q* [$inst getName]]} {
      fail "synchronizer flop [$inst getName] is a scan flop"
    }
  }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  if {$in_port eq "NULL" || [$block findBTerm $out_name] eq "NULL"} {
    fail "no ports for scan chain $chain"
    continue
  }
  set net [$in_port getNet]
  set length 0
  while 1 {
    lassign [follow $net $out_name] flops reached
    if {[llength $flops] > 1} {
      fail "scan chain $chain forks after $length flops"
      break
    }
    if {![llength $flops]} {
      if {!$reached} {
        fail "scan chain $chain stops after $length flops without reaching $out_name"
      }
      break
    }
    incr length
    set net [[[lindex $flops 0] findITerm QN] getNet]
    if {$length > $scan_flops} {
      fail "scan chain $chain loops"
      break
    }
  }
  incr chained $length
  lappend lengths $length
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on the chains"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [format "macros %d  cells %d  routed nets %d  scan flops %d in %d chains of %s" \
  [llength $macros] $cells $routed_nets $scan_flops [llength $lengths] [lsort -integer -unique $lengths]]
if {$failures} {
  puts "FAIL floorplan: $failures findings in $design"
  exit 1
}
puts "PASS floorplan: $design"
