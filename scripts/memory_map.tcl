#!/bin/sh
# ============================================================================
# memory_map.tcl  Macro placement table of the slice
# ============================================================================
#
# Usage: scripts/memory_map.tcl [SLICE.odb [OUTPUT.rst]]
# Defaults are the final slice layout and doc/memory_map_layout.rst. The
# shell line below restarts the script under OpenROAD, which takes no
# script arguments, so they travel in MAP_ARGS. \
MAP_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

set root [file normalize [file join [file dirname [info script]] ..]]
set arguments [expr {[info exists ::env(MAP_ARGS)] ? $::env(MAP_ARGS) : ""}]
if {[llength $arguments] > 2} {
  puts "usage: scripts/memory_map.tcl \[SLICE.odb \[OUTPUT.rst\]\]"
  exit 2
}
lassign $arguments design output
if {$design eq ""} { set design "$root/build/ddp_slice/results/asap7/ddp_slice/eco/6_final.odb" }
if {$output eq ""} { set output "$root/doc/memory_map_layout.rst" }

proc fail {text} {
  puts "memory_map: FAIL, $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Map by instance path
# ----------------------------------------------------------------------------
# Every table way holds all 256 sets of the shard at the address taken from
# the digest. The buffer lanes share the beat slot address on both ports.
set table_address  {``addr_in[7:0]`` = digest [54:47]}
set buffer_address {``waddr_in[5:0]``, ``raddr_in[5:0]``}

set macro_map [dict create]
foreach {path master holds address range} [list \
  {u_shard/g_way[0].u_sram/u_macro}      fakeram_256x64     "way 0"                 $table_address  "sets 0 to 255" \
  {u_shard/g_way[1].u_sram/u_macro}      fakeram_256x64     "way 1"                 $table_address  "sets 0 to 255" \
  {u_shard/g_way[2].u_sram/u_macro}      fakeram_256x64     "way 2"                 $table_address  "sets 0 to 255" \
  {u_shard/g_way[3].u_sram/u_macro}      fakeram_256x64     "way 3"                 $table_address  "sets 0 to 255" \
  {u_shard/g_way[4].u_sram/u_macro}      fakeram_256x64     "way 4"                 $table_address  "sets 0 to 255" \
  {u_shard/g_way[5].u_sram/u_macro}      fakeram_256x64     "way 5"                 $table_address  "sets 0 to 255" \
  {u_shard/g_way[6].u_sram/u_macro}      fakeram_256x64     "way 6"                 $table_address  "sets 0 to 255" \
  {u_shard/g_way[7].u_sram/u_macro}      fakeram_256x64     "way 7"                 $table_address  "sets 0 to 255" \
  {u_frame_buf/g_lane[0].u_sram/u_macro} fakeregfile_64x64  "lane 0, bytes 0 to 7"   $buffer_address "slots 0 to 63" \
  {u_frame_buf/g_lane[1].u_sram/u_macro} fakeregfile_64x64  "lane 1, bytes 8 to 15"  $buffer_address "slots 0 to 63" \
  {u_frame_buf/g_lane[2].u_sram/u_macro} fakeregfile_64x64  "lane 2, bytes 16 to 23" $buffer_address "slots 0 to 63" \
  {u_frame_buf/g_lane[3].u_sram/u_macro} fakeregfile_64x64  "lane 3, bytes 24 to 31" $buffer_address "slots 0 to 63" \
] {
  dict set macro_map $path [dict create master $master holds $holds address $address range $range]
}

# ----------------------------------------------------------------------------
# Macros in the layout
# ----------------------------------------------------------------------------
if {![file readable $design]} {
  fail "cannot read $design"
}
if {[catch {read_db $design} message]} {
  fail "cannot load $design: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "$design holds no design"
}
set micron [$block getDbUnitsPerMicron]

# The database escapes the generate brackets, the map does not.
set placed [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set path [string map {\\[ [ \\] ]} [$inst getName]]
  if {![$inst isPlaced]} {
    fail "$path is not placed"
  }
  set box [$inst getBBox]
  dict set placed $path [dict create \
    master [$master getName] \
    x      [format %.3f [expr {double([$box xMin]) / $micron}]] \
    y      [format %.3f [expr {double([$box yMin]) / $micron}]] \
    orient [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Layout against the map
# ----------------------------------------------------------------------------
set problems {}
foreach path [dict keys $macro_map] {
  if {![dict exists $placed $path]} {
    lappend problems "$path is in the map but not in the layout"
  } elseif {[dict get $placed $path master] ne [dict get $macro_map $path master]} {
    lappend problems "$path is [dict get $placed $path master], the map has [dict get $macro_map $path master]"
  }
}
foreach path [dict keys $placed] {
  if {![dict exists $macro_map $path]} {
    lappend problems "$path ([dict get $placed $path master]) is in the layout but not in the map"
  }
}
if {[dict size $placed] != [dict size $macro_map]} {
  lappend problems "[dict size $placed] macros in the layout, [dict size $macro_map] in the map"
}
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "memory_map: $problem"
  }
  fail "the layout's macros do not match the map"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set rows [list [list Instance Macro "Way or lane" "Address bits" Holds "x (\u00b5m)" "y (\u00b5m)" Orientation]]
dict for {path entry} $macro_map {
  set site [dict get $placed $path]
  lappend rows [list "``$path``" "``[dict get $entry master]``" [dict get $entry holds] \
    [dict get $entry address] [dict get $entry range] [dict get $site x] [dict get $site y] \
    [dict get $site orient]]
}

set widths {}
foreach column [lindex $rows 0] {
  lappend widths 0
}
foreach row $rows {
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
    incr index
  }
}
set rule {}
foreach width $widths {
  lappend rule [string repeat = $width]
}
set rule [join $rule "  "]

proc table_line {row widths} {
  set cells {}
  foreach cell $row width $widths {
    lappend cells [format "%-*s" $width $cell]
  }
  return [string trimright [join $cells "  "]]
}

# The build folder may be a link, so the path is shortened without
# resolving it.
set source $design
if {[string first "$root/" $source] == 0} {
  set source [string range $source [string length "$root/"] end]
}

if {[catch {open $output w} channel]} {
  fail "cannot write $output"
}
fconfigure $channel -encoding utf-8
puts $channel ".. Generated by scripts/memory_map.tcl from the final slice layout"
puts $channel "   $source."
puts $channel "   Run the script again rather than edit this file."
puts $channel ""
puts $channel $rule
puts $channel [table_line [lindex $rows 0] $widths]
puts $channel $rule
foreach row [lrange $rows 1 end] {
  puts $channel [table_line $row $widths]
}
puts $channel $rule
close $channel

puts "memory_map: PASS, [dict size $placed] macros of $source written to $output"
exit 0
