# ============================================================================
# slice_clock_tree.tcl  H-tree of the slice clock pins
# ============================================================================

# The eight clk pins stand in four columns, mirrored about the middle of the
# die and of the band, so a three-level H-tree from the die's centre reaches
# them all over equal wires. clk enters below the centre, in the south row's
# middle channel, and a trunk runs straight up to the root. Inverters of one
# size drive every segment, since an inverter stage is about half a buffer's
# delay. Delay stages at the root of the earlier tree then bring each pin,
# plus the slice's own insertion delay, to the registers' mean arrival.

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set tree_cell   [[ord::get_db] findMaster $::env(DDP_CLOCK_BUFFER)]
set port_net    [[$block findBTerm clk] getNet]
set ::segment   [expr {$::env(DDP_TREE_SEGMENT) * $dbu}]

# Tree wires at double spacing. With default wires T16's extraction
# coupled the branches east of the root and column 2's run across the band
# to the signal wires beside them: 34.4 fF on slice_clock_east_2_net
# against 22.1 fF west, 8.8 fF on column 2 against 0.2 fF on column 0, so
# slices 2 and 6 were clocked 40 ps after the others at FF. The width
# stays, since the balancing below estimates default wires: at double
# width the global route read the slices so early that 3,500 endpoints
# missed hold.
if {[$block findNonDefaultRule slice_clock_ndr] eq "NULL"} {
  create_ndr -name slice_clock_ndr -spacing {*2} -width {*1}
}

# Nets take their driver's name with a suffix, since a Verilog netlist
# cannot give a net and an instance one name.
proc clock_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $net setNonDefaultRule [$block findNonDefaultRule slice_clock_ndr]
  return $net
}

proc clock_cell {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# ----------------------------------------------------------------------------
# Pins by column
# ----------------------------------------------------------------------------
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ddp_slice"} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    utl::error FLW 861 "[$inst getName]/clk is already driven"
  }
  set box [$pin getBBox]
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
}
if {[llength $pins] != 8} {
  utl::error FLW 862 "[llength $pins] slice clk pins, not 8"
}
set pins [lsort -integer -index 0 $pins]
set centre_y [expr {round(([lindex $pins 0 1] + [lindex $pins 1 1]) / 2.0)}]

set columns {}
for {set column 0} {$column < 4} {incr column} {
  set pair [lrange $pins [expr {2 * $column}] [expr {2 * $column + 1}]]
  lappend columns [expr {round(([lindex $pair 0 0] + [lindex $pair 1 0]) / 2.0)}]
}
set west_x [expr {round(([lindex $columns 0] + [lindex $columns 1]) / 2.0)}]
set east_x [expr {round(([lindex $columns 2] + [lindex $columns 3]) / 2.0)}]
set root_x [expr {round(($west_x + $east_x) / 2.0)}]

set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set ::port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set ::split_y [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]

# ----------------------------------------------------------------------------
# Trunk and H-tree
# ----------------------------------------------------------------------------
# A run of equal segments, each ending in an inverter, the last one at the
# far end. Segments stay under DDP_TREE_SEGMENT.
proc run {name from_x from_y to_x to_y input {count 0}} {
  set master [[ord::get_db] findMaster $::env(DDP_TREE_INVERTER)]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  if {$count == 0} {
    set count [expr {max(1, int(ceil($length / double($::segment))))}]
  }
  set net $input
  for {set stage 1} {$stage <= $count} {incr stage} {
    set output [clock_net ${name}_$stage]
    clock_cell $master ${name}_$stage [expr {$from_x + ($to_x - $from_x) * $stage / $count}] \
      [expr {$from_y + ($to_y - $from_y) * $stage / $count}] $net $output
    set net $output
  }
  return [list $net $count]
}

proc stages {from_x from_y to_x to_y} {
  expr {max(1, int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / double($::segment))))}
}

# The split buffer keeps the port's load at one cell. The trunk, common to
# all eight pins, takes one more stage where the count would leave the pins
# inverted.
set split_net [clock_net clock_split]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $split_net
}
clock_cell $tree_cell clock_split $::port_x $::split_y $port_net $split_net

set trunk_count [stages $::port_x $::split_y $root_x $centre_y]
set inversions [expr {$trunk_count + [stages $root_x $centre_y $west_x $centre_y] + \
                      [stages $west_x $centre_y [lindex $columns 0] $centre_y]}]
if {$inversions % 2} {
  incr trunk_count
}
lassign [run slice_clock_trunk $::port_x $::split_y $root_x $centre_y $split_net $trunk_count] root_net
set first [$block findInst slice_clock_trunk_1]

foreach side {west east} branch_x [list $west_x $east_x] leaves {{0 1} {2 3}} {
  lassign [run slice_clock_$side $root_x $centre_y $branch_x $centre_y $root_net] branch_net
  foreach column $leaves {
    set column_x [lindex $columns $column]
    lassign [run slice_clock_column_$column $branch_x $centre_y $column_x $centre_y $branch_net] leaf_net
    foreach entry [lrange $pins [expr {2 * $column}] [expr {2 * $column + 1}]] {
      [lindex $entry 2] connect $leaf_net
    }
  }
}
utl::info FLW 865 "slice clock tree: $trunk_count trunk stages, $inversions inversions before the trunk's parity step"

# ----------------------------------------------------------------------------
# Delay to the registers' mean arrival less the slice's insertion delay
# ----------------------------------------------------------------------------
# The view gives the earliest and latest arrival inside the slice as
# min_clock_tree_path and max_clock_tree_path on its clk pin. The pin is
# balanced on their midpoint, the slice's counterpart of the registers' mean.
set handle [open $::env(SLICE_SLOW_LIB)]
set text [read $handle]
close $handle
set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
set insertion 0.0
set paths {}
foreach side {min max} {
  if {[regexp "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;\\s*cell_rise\[^\"\]*\"(\[-0-9.eE+\]+)" $text -> value]} {
    lappend paths [expr {$value * $scale}]
  }
}
if {[llength $paths] == 2} {
  set insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
}

proc clock_arrivals {} {
  estimate_parasitics -placement
  set times {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "ddp_slice"} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  set latest 0.0
  foreach inst [get_cells -filter "ref_name == ddp_slice"] {
    set latest [expr {max($latest, [get_property [get_pins [get_full_name $inst]/clk] arrival_max_rise])}]
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] $latest]
}

# A delay stage goes in at the root of whichever tree is early: the slices'
# trunk, or the register tree. Both hang on one split buffer at the clk pin,
# so that a stage on one side leaves the port's load and slew unchanged.
proc delay_stage {name source loads} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(DDP_CLOCK_BUFFER)]
  set net    [clock_net $name]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return [clock_cell $master $name $::port_x [expr {$::split_y + 2 * $dbu}] $source $net]
}

# The slices are balanced DDP_SLICE_CLOCK_LEAD ahead of the registers' mean
# at SS. Their H-tree is mostly wire and slows less from FF to SS than the
# register tree's buffers, so a lead at SS becomes a lag at FF.
set lead      [expr {[info exists ::env(DDP_SLICE_CLOCK_LEAD)] ? $::env(DDP_SLICE_CLOCK_LEAD) : 0.0}]
set_propagated_clock [all_clocks]
set tolerance 10.0
set stages    0
lassign [clock_arrivals] register_mean arrival
utl::info FLW 864 [format "trees built: registers' mean %.1f ps, slice clk pins %.1f ps" $register_mean $arrival]
set gap [expr {$register_mean - $insertion - $arrival - $lead}]
while {abs($gap) > $tolerance && $stages < 40} {
  if {$gap > 0} {
    set stage [delay_stage slice_clock_delay_$stages $split_net [list [$first findITerm A]]]
    set first $stage
  } else {
    set loads {}
    foreach iterm [$split_net getITerms] {
      if {[$iterm getInst] ne $first && ![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    set stage [delay_stage register_clock_delay_$stages $split_net $loads]
  }
  incr stages
  lassign [clock_arrivals] register_mean arrival
  utl::info FLW 864 [format "%s: registers' mean %.1f ps, slice clk pins %.1f ps" [$stage getName] $register_mean $arrival]
  set previous $gap
  set gap [expr {$register_mean - $insertion - $arrival - $lead}]
  set tolerance [expr {([get_property [get_pins [$stage getName]/Y] arrival_max_rise] -
                        [get_property [get_pins [$stage getName]/A] arrival_max_rise]) / 2}]
  if {abs($gap) >= abs($previous)} break
}
utl::info FLW 863 [format "slice clk pins at %.1f ps, registers' mean %.1f ps, slice insertion %.1f ps, lead %.1f ps, %d delay stages" \
  $arrival $register_mean $insertion $lead $stages]
