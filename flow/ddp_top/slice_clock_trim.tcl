# ============================================================================
# slice_clock_trim.tcl  Clock trim on extracted wires before post-route repair
# ============================================================================

# The H-tree is balanced on placement estimates. Routed, its columns came
# out up to 41 ps apart at SS (T13, east early), and each column's slices
# read 53 to 56 ps later at FF than at SS against the spine registers' mean.
# Each column therefore gets BUFx12 stages after its last inverter until
# its pins, plus the slice's insertion midpoint, come nearest
# DDP_SLICE_CLOCK_TARGET from the registers' mean at SS. A stage added 24
# ps at SS on T21e's extraction (two stages took columns from -59.0 to
# -69.4 ps up to -7 to -20 ps). A column that an earlier pass left more
# than half a stage late loses its last stage again.

set block  [ord::get_db_block]
set target $::env(DDP_SLICE_CLOCK_TARGET)
set stage_ps $::env(DDP_TRIM_STAGE_PS)

set handle [open $::env(SLICE_SLOW_LIB)]
set text [read $handle]
close $handle
set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
set paths {}
foreach side {min max} {
  if {[regexp "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;\\s*cell_rise\[^\"\]*\"(\[-0-9.eE+\]+)" $text -> value]} {
    lappend paths [expr {$value * $scale}]
  }
}
if {[llength $paths] != 2} {
  utl::error FLW 881 "no clock tree paths in $::env(SLICE_SLOW_LIB)"
}
set insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]

set_propagated_clock [all_clocks]
proc register_mean {} {
  set times {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "ddp_slice"} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# ----------------------------------------------------------------------------
# Register tree leaves
# ----------------------------------------------------------------------------
# Routed, T13's spine registers spread 54.9 ps at SS against 50 ps, with
# 98% of them inside 44 ps and the tails on a few leaves. A leaf whose
# sinks' mean lies more than DDP_LEAF_WINDOW before the registers' mean gets
# a delay stage. Late leaves are left as they are: T13e gave its 15 late
# leaves BUFx24 drivers, and with the larger input on their routed parent
# nets they came 7 to 20 ps later still (clknet_leaf_10_clk +21.6 to
# +41.3 ps at SS), so a leaf driver that an earlier trim swapped goes back
# to DDP_CLOCK_BUFFER here.
set window [expr {double($::env(DDP_LEAF_WINDOW))}]
set leaf_master [[ord::get_db] findMaster $::env(DDP_CLOCK_BUFFER)]
set reverted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_leaf_[0-9]+_clk(_split)?$} [$net getName]]} {
    continue
  }
  set output [$net getFirstOutput]
  if {$output ne "NULL" && [[[$output getInst] getMaster] getName] eq "BUFx24_ASAP7_75t_SL"} {
    [$output getInst] swapMaster $leaf_master
    incr reverted
  }
}
utl::info FLW 886 "$reverted leaf drivers back to $::env(DDP_CLOCK_BUFFER)"
set register_mean [register_mean]
set delayed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_leaf_[0-9]+_clk(_split)?$} [$net getName]]} {
    continue
  }
  set arrivals {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {$value ne "" && abs($value) < 1e6} {
        lappend arrivals $value
      }
    }
  }
  if {$driver eq "" || [llength $arrivals] == 0} continue
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  if {$mean < $register_mean - $window} {
    set box [$driver getBBox]
    insert_buffer -buffer_cell $::env(DDP_CLOCK_BUFFER) -net [get_nets [$net getName]] \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name [$driver getName]_trim -net_name [$net getName]_trim
    incr delayed
    utl::info FLW 884 [format "%s: sinks at %.1f ps, delay stage added" [$net getName] $mean]
  }
}
utl::info FLW 885 "registers' mean [format %.1f $register_mean] ps at SS: $delayed leaves delayed"

# ----------------------------------------------------------------------------
# H-tree columns
# ----------------------------------------------------------------------------
set register_mean [register_mean]
set columns {}
foreach inst [get_cells -filter "ref_name == ddp_slice"] {
  set iterm [[sta::sta_to_db_inst $inst] findITerm clk]
  dict lappend columns [[$iterm getNet] getName] $iterm
}
if {[dict size $columns] != 4} {
  utl::error FLW 883 "the slice clk pins hang on [dict size $columns] nets, not 4"
}

dict for {name loads} $columns {
  set offsets {}
  foreach iterm $loads {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    lappend offsets [expr {[get_property $pin arrival_max_rise] + $insertion - $register_mean}]
  }
  set offset [expr {[tcl::mathop::+ {*}$offsets] / double([llength $offsets])}]
  set count  [expr {max(0, round(($target - $offset) / $stage_ps))}]
  set driver [[[[lindex $loads 0] getNet] getFirstOutput] getInst]

  # Late column: its last trim stage is taken out and the pins go back onto
  # the stage's input net, whose wires are routed again.
  if {$offset > $target + $stage_ps / 2 && [regexp {_trim_[0-9]+$} [$driver getName]]} {
    set column_net [[lindex $loads 0] getNet]
    set input_net  [[$driver findITerm A] getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    utl::info FLW 887 [format "%s: %.1f ps from the registers' mean at SS, stage %s taken out" \
      $name $offset [$driver getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $column_net
    set wire [$input_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend ::eco_extra_nets $input_net
    continue
  }
  set box    [$driver getBBox]
  set x      [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y      [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [[lindex $loads 0] getNet]
    insert_buffer -buffer_cell $::env(DDP_CLOCK_BUFFER) -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name [$driver getName]_trim_$stage -net_name [$driver getName]_trim_$stage
  }
  utl::info FLW 882 [format "%s: %.1f ps from the registers' mean at SS, %d delay stages" $name $offset $count]
}
