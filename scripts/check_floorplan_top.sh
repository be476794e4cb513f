#!/usr/bin/env bash
# ============================================================================
# check_floorplan_top.sh  Top floorplan, pins, layers and grid
# ============================================================================
#
# Usage: scripts/check_floorplan_top.sh [DATABASE [CONFIG [EDIT.tcl]]]
# DATABASE defaults to the top's placed database and CONFIG to the top's
# flow settings. EDIT.tcl, if given, changes the database in memory only.
# CHECK_SCAN=0 leaves out the scan chains, for a database before placement.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/ddp_top/results/asap7/ddp_top/base/3_place.odb}
config=${2:-$root/flow/ddp_top/config.mk}
edit=${3:-}

fail() {
  echo "check_floorplan_top: FAIL, $1" >&2
  exit 1
}
command -v openroad >/dev/null || fail "openroad not found"
[[ -f "$database" ]] || fail "no database $database"
[[ -f "$config" ]] || fail "no flow settings $config"
[[ -z "$edit" || -f "$edit" ]] || fail "no edit script $edit"

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
# Signals route on M2 to M7 at the top; M8 and M9 are left to the grid.
top_layer=$(sed -nE 's/^export +MAX_ROUTING_LAYER *[:?]?= *(M[0-9]+) *$/\1/p' "$config")
[[ -n "$top_layer" ]] || fail "MAX_ROUTING_LAYER not found in $config"
if [[ "$top_layer" != "M7" ]]; then
  echo "MISS MAX_ROUTING_LAYER is $top_layer, not M7"
  fail "flow settings"
fi
echo "ok   MAX_ROUTING_LAYER = M7"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
output=$(CHECK_DATABASE="$database" CHECK_EDIT="$edit" CHECK_SCAN="${CHECK_SCAN:-1}" \
  timeout 900 openroad -no_splash -no_init -exit /dev/stdin 2>&1 <<'EOF'
read_db $::env(CHECK_DATABASE)
if {$::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set misses 0

proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

proc level {layer_name} {
  global tech
  return [[$tech findLayer $layer_name] getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Slices: R0 in the south row, MX in the north row, west to east
# ----------------------------------------------------------------------------
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
for {set k 0} {$k < 8} {incr k} {
  set inst [$block findInst u_slice_$k]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    miss "u_slice_$k is not a placed slice"
    continue
  }
  set box    [$inst getBBox]
  set row    [expr {$k < 4 ? "south" : "north"}]
  set orient [expr {$k < 4 ? "R0" : "MX"}]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$inst getOrient] ne $orient} {
    miss "u_slice_$k is [$inst getOrient], not $orient"
  }
  if {($row eq "south") != ($centre < $middle)} {
    miss "u_slice_$k is not in the $row row"
  }
  set slice_x0($k) [$box xMin]
  set slice_x1($k) [$box xMax]
  set slice_box($k) $box
}
for {set k 1} {$k < 8} {incr k} {
  if {$k == 4 || ![info exists slice_x0($k)] || ![info exists slice_x0([expr {$k - 1}])]} continue
  if {$slice_x0($k) <= $slice_x0([expr {$k - 1}])} {
    miss "u_slice_$k is not east of u_slice_[expr {$k - 1}]"
  }
}
for {set k 4} {$k < 8} {incr k} {
  set below [expr {$k - 4}]
  if {[info exists slice_x0($k)] && [info exists slice_x0($below)] && $slice_x0($k) != $slice_x0($below)} {
    miss "u_slice_$k does not stand above u_slice_$below"
  }
}
if {$misses == 0} {
  puts "ok   slices R0 south and MX north, in order"
}

# The spine band lies between the two rows.
set band_y0 [[$block findInst u_slice_0] getBBox]
set band_y0 [$band_y0 yMax]
set band_y1 [[[$block findInst u_slice_4] getBBox] yMin]

# ----------------------------------------------------------------------------
# Pins on their designed edges
# ----------------------------------------------------------------------------
set pin_misses $misses
set pin_count  0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  if {[llength $bpins] == 0} {
    miss "pin $name is not placed"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set edges {}
  if {[$shape xMin] <= [$die xMin]} { lappend edges west }
  if {[$shape xMax] >= [$die xMax]} { lappend edges east }
  if {[$shape yMin] <= [$die yMin]} { lappend edges south }
  if {[$shape yMax] >= [$die yMax]} { lappend edges north }

  if {[level $layer] > 7} {
    miss "pin $name is on $layer"
  }

  # Port streams and slice chains face their slice
  set slice ""
  if {[regexp {^(rx|tx|st)([0-7])_} $name -> prefix number]} {
    set slice $number
  } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain] && $chain < 128} {
    set slice [expr {$chain / 16}]
  }
  if {$slice ne ""} {
    set edge [expr {$slice < 4 ? "south" : "north"}]
    if {$edge ni $edges || $x < $slice_x0($slice) || $x > $slice_x1($slice)} {
      miss "pin $name is not on the $edge edge opposite u_slice_$slice"
    }
    continue
  }

  # clk enters in the south row's middle channel, below the tree's root
  if {$name eq "clk"} {
    if {"south" ni $edges || $x <= $slice_x1(1) || $x >= $slice_x0(2)} {
      miss "pin clk is not on the south edge between u_slice_1 and u_slice_2"
    }
    continue
  }

  # Ring, replication, clocks, resets and the top's chains in the band
  if {[regexp {^(rep_in|ring_in_)} $name]} {
    set allowed {west}
  } elseif {[regexp {^(rep_out|ring_out_)} $name]} {
    set allowed {east}
  } elseif {[regexp {^(ring_clk|rst_n|ring_rst_n|scan_en|ring_id\[[0-9]+\]|scan_(in|out)\[13[0-5]\]|scan_(in|out)\[12[89]\])$} $name]} {
    set allowed {west east}
  } else {
    miss "pin $name has no designed edge"
    continue
  }
  set on_edge 0
  foreach edge $edges {
    if {$edge in $allowed} { set on_edge 1 }
  }
  if {!$on_edge || $y < $band_y0 || $y > $band_y1} {
    miss "pin $name is not on the [join $allowed { or }] edge beside the spine band"
  }
}
if {$misses == $pin_misses} {
  puts "ok   $pin_count signal pins on their designed edges, M7 at most"
}

# ----------------------------------------------------------------------------
# Signal wires at most on M7
# ----------------------------------------------------------------------------
set wire_misses $misses
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  set top 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
      set top [$layer getRoutingLevel]
    }
  }
  if {$top > 7} {
    miss "net [$net getName] is routed on level $top"
  }
}
if {$misses == $wire_misses} {
  puts "ok   no signal wire above M7"
}

# ----------------------------------------------------------------------------
# One load on every tie cell
# ----------------------------------------------------------------------------
set tie_misses $misses
set tie_count 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  incr tie_count
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    if {$loads > 1} {
      miss "tie cell [$inst getName] drives $loads loads"
    }
  }
}
if {$misses == $tie_misses} {
  puts "ok   $tie_count tie cells, one load each"
}

# ----------------------------------------------------------------------------
# Power: M8 and M9 mesh, M9 pins, and every slice joined through M7
# ----------------------------------------------------------------------------
set power_misses $misses
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    miss "no supply net $net_name"
    continue
  }
  array unset layers
  set joined {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        if {[$shape getTechVia] ne "NULL"} {
          set via_layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
          set via_layer [[[$shape getBlockVia] getBottomLayer] getName]
        }
        if {$via_layer ne "M6"} continue
        for {set k 0} {$k < 8} {incr k} {
          if {![info exists slice_box($k)] || $k in $joined} continue
          set box $slice_box($k)
          if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
              [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
            lappend joined $k
          }
        }
      } else {
        set layers([[$shape getTechLayer] getName]) 1
      }
    }
  }
  foreach layer {M7 M8 M9} {
    if {![info exists layers($layer)]} {
      miss "$net_name has no $layer straps"
    }
  }
  if {[llength $joined] != 8} {
    miss "$net_name reaches the M6 pins of [llength $joined] slices, not 8"
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  if {"M9" ni $pin_layers} {
    miss "$net_name has no M9 pins"
  }
}

# Nothing but the grid on M8 and M9
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        miss "signal net [$net getName] has a special wire on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
if {$misses == $power_misses} {
  puts "ok   M8 and M9 mesh on VDD and VSS, M9 pins, all slices joined through M7"
}

# ----------------------------------------------------------------------------
# Top scan chains 128 to 135
# ----------------------------------------------------------------------------
# Each chain is followed from scan_in through buffers and scan flops to
# scan_out. Chain 135 holds the ring_clk flops and chains 128 to 134 the
# clk flops; no synchronizer stage is on a chain.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        foreach pin {CLK A} {
          if {[$driver findITerm $pin] ne "NULL"} {
            set next [$driver findITerm $pin]
            break
          }
        }
      }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# Scan inputs and scan_out ports reached from a net through buffers only
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

if {[info exists ::env(CHECK_SCAN)] && $::env(CHECK_SCAN) == 0} {
  puts "note not checked: scan chains (CHECK_SCAN=0, chains are stitched at placement)"
} else {
  set scan_misses $misses
  set chained 0
  set lengths {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set on_chain([$inst getName]) 0
    }
  }
  for {set chain 128} {$chain <= 135} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      miss "scan_in\[$chain\] is not connected"
      continue
    }
    set clock  [expr {$chain == 135 ? "ring_clk" : "clk"}]
    set net    [$port getNet]
    set length 0
    while {1} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        miss "chain $chain branches or stops after $length flops ([llength $next] successors)"
        break
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$chain\]"} {
          miss "chain $chain ends on $item"
        }
        break
      }
      set name [$item getName]
      if {![info exists on_chain($name)] || $on_chain($name)} {
        miss "chain $chain reaches $name twice or a flop that is not a scan flop"
        break
      }
      set on_chain($name) 1
      incr length
      if {[string match {*sync_q*} $name]} {
        miss "chain $chain holds the synchronizer stage $name"
      }
      set source [clock_source [$item findITerm CLK]]
      if {$source ne $clock} {
        miss "chain $chain holds $name, clocked from '$source' and not $clock"
      }
      set net [[$item findITerm QN] getNet]
    }
    lappend lengths $length
    incr chained $length
  }
  set loose 0
  foreach name [array names on_chain] {
    if {!$on_chain($name)} { incr loose }
  }
  if {$loose > 0} {
    miss "$loose scan flops are on no chain"
  }
  set core_lengths [lsort -integer [lrange $lengths 0 6]]
  if {[llength $core_lengths] == 7 && [lindex $core_lengths end] - [lindex $core_lengths 0] > 1} {
    miss "clk chains 128 to 134 hold $core_lengths flops, more than one apart"
  }
  if {$misses == $scan_misses} {
    puts "ok   chains 128 to 135 hold $chained scan flops ([join $lengths {, }]), each on its own clock"
  }
}

puts [expr {$misses == 0 ? "check_floorplan_top: PASS" : "check_floorplan_top: FAIL, $misses misses"}]
exit [expr {$misses == 0 ? 0 : 1}]
EOF
) && status=0 || status=$?

echo "$output" | grep -E '^(ok|MISS|note|check_floorplan_top|Error|\[ERROR)' | head -50 || true
if [[ $status -ne 0 ]] || ! grep -q '^check_floorplan_top: PASS$' <<<"$output"; then
  grep -q '^check_floorplan_top: ' <<<"$output" || echo "check_floorplan_top: FAIL, the check did not finish"
  exit 1
fi
