# ============================================================================
# ir_probe.tcl  Static IR probe of the top power grid
# ============================================================================
#
# Usage: [IR_PROBE_...=...] openroad -exit -threads 4 scripts/ir_probe.tcl
#
#   IR_PROBE_DB        top database        build/signoff/top_full/layout/final.odb
#   IR_PROBE_CONFIG    bump sources        signoff/ddp_top.toml
#   IR_PROBE_PDN       new grid script     none (the database's own grid)
#   IR_PROBE_SOURCES   config | bumps      config, or bumps with IR_PROBE_PDN
#   IR_PROBE_SLICE_MW  power of each slice 82.0
#   IR_PROBE_SPINE_MW  power of the spine  41.8
#   IR_PROBE_SCALE     layer factor pairs  none (for example "M9 0.1")
#   IR_PROBE_NETS      rails               VDD VSS
#   IR_PROBE_OUT       output folder       build/ir_probe
#
# This is a design aid for the grid, not the sign-off IR check. The spine
# power is spread over the spine's logic cells in proportion to cell area.

set root    [file normalize [file join [file dirname [info script]] ..]]
set started [clock seconds]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc note {message} {
  puts "ir_probe: $message ([expr {[clock seconds] - $::started}] s)"
}

proc stop {message} {
  puts "ir_probe: FAIL, $message"
  exit 1
}

proc run {args} {
  if {[catch {uplevel 1 $args} message]} {
    stop "[lindex $args 0]: $message"
  }
  return $message
}

set database  [setting IR_PROBE_DB       $root/build/signoff/top_full/layout/final.odb]
set config    [setting IR_PROBE_CONFIG   $root/signoff/ddp_top.toml]
set grid      [setting IR_PROBE_PDN      ""]
set sources   [setting IR_PROBE_SOURCES  [expr {$grid eq "" ? "config" : "bumps"}]]
set slice_mw  [setting IR_PROBE_SLICE_MW 82.0]
set spine_mw  [setting IR_PROBE_SPINE_MW 41.8]
set scale     [setting IR_PROBE_SCALE    ""]
set nets      [setting IR_PROBE_NETS     "VDD VSS"]
set out       [file normalize [setting IR_PROBE_OUT $root/build/ir_probe]]
set supply    0.7

foreach file [list $database $config {*}[expr {$grid eq "" ? {} : [list $grid]}]] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing $file"
  }
}
if {$sources ni {config bumps}} {
  stop "IR_PROBE_SOURCES is $sources, not config or bumps"
}
if {$grid ne "" && $sources eq "config"} {
  stop "the configured bump points belong to the old M9 straps, use IR_PROBE_SOURCES=bumps"
}
if {[llength $scale] % 2} {
  stop "IR_PROBE_SCALE needs layer and factor pairs, got '$scale'"
}
file mkdir $out

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
run read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
if {$block eq "NULL" || [$block getName] ne "ddp_top"} {
  stop "$database holds no ddp_top block"
}
note "read $database"

# ----------------------------------------------------------------------------
# Grid rebuild
# ----------------------------------------------------------------------------
# The old wires go first, followpins included, and the M9 pins with them,
# because pdngen leaves out every strap that an existing pin covers.
if {$grid ne ""} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      stop "no net $name in $database"
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  run source $grid
  run pdngen
  note "rebuilt the grid from $grid"
}

# ----------------------------------------------------------------------------
# Sheet and via resistance
# ----------------------------------------------------------------------------
# Sign-off's values in ohm per square or per cut. The database holds lower
# ones for M8 and M9, so every layer is set here.
set resistance {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2  M4 0.487  V4 11.8
  M5 0.463  V5 11.8  M6 0.38   V6 8.2   M7 0.401  V7 8.2   M8 0.401  V8 6.3
  M9 0.401
}
foreach {name factor} $scale {
  if {![dict exists $resistance $name] || ![string is double -strict $factor] || $factor <= 0} {
    stop "IR_PROBE_SCALE: no layer $name or bad factor $factor"
  }
  dict set resistance $name [expr {[dict get $resistance $name] * $factor}]
}
dict for {name value} $resistance {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    stop "no layer $name in the technology"
  }
  $layer setResistance $value
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
set slices {}
set spine_cells {}
set spine_area 0.0
set physical {^(TAPCELL|FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ddp_slice"} {
    lappend slices $inst
  } elseif {![$master isBlock] && ![regexp $physical [$master getName]]} {
    lappend spine_cells $inst
    set spine_area [expr {$spine_area + [$master getWidth] * double([$master getHeight])}]
  }
}
if {[llength $slices] != 8} {
  stop "expected 8 ddp_slice instances, found [llength $slices]"
}
if {$spine_area <= 0} {
  stop "no spine cells in $database"
}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    stop "$name is no supply net of $database"
  }
  if {[llength [$net getSWires]] == 0} {
    stop "$name has no special wires"
  }
  foreach inst $slices {
    set term [$inst findITerm $name]
    if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getName] ne $name} {
      stop "[$inst getName]/$name is not connected to $name"
    }
  }
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
foreach inst $slices {
  run set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw * 1e-3}]
}
foreach inst $spine_cells {
  set master [$inst getMaster]
  set share  [expr {[$master getWidth] * double([$master getHeight]) / $spine_area}]
  run set_pdnsim_inst_power -inst [$inst getName] -power [expr {$spine_mw * 1e-3 * $share}]
}
note [format "power %.1f mW: 8 slices at %.1f mW, %d spine cells with %.1f mW" \
  [expr {8 * $slice_mw + $spine_mw}] $slice_mw [llength $spine_cells] $spine_mw]

# ----------------------------------------------------------------------------
# Bump source points
# ----------------------------------------------------------------------------
# Each bump gives four points along every M9 strap of its net under the
# 16 um pad, at the centre of the strap's part under the pad. VDD bumps
# stand on a 50 um grid from (25, 25), VSS from (50, 50).
proc config_points {config name} {
  set handle [open $config]
  set text [read $handle]
  close $handle
  if {![regexp "sources\\.$name = \\\[\n(.*?)\n\\\]" $text -> body]} {
    stop "no sources.$name in $config"
  }
  set points {}
  foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $body] {
    if {$layer ne "M9"} {
      stop "source of $name on $layer, not M9"
    }
    lappend points [list $x $y]
  }
  return $points
}

proc bump_points {block name} {
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set width  [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set origin [dict get {VDD 25.0 VSS 50.0} $name]
  set pitch  50.0
  set half   8.0
  set offsets {-6.0 -2.0 2.0 6.0}
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
                           [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
    }
  }
  set points {}
  for {set y $origin} {$y + $half <= $height} {set y [expr {$y + $pitch}]} {
    for {set x $origin} {$x + $half <= $width} {set x [expr {$x + $pitch}]} {
      set under 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x0 < $x + $half && $x1 > $x - $half && $y0 <= $y - 6.0 && $y1 >= $y + 6.0} {
          incr under
          set centre [expr {round(([tcl::mathfunc::max $x0 [expr {$x - $half}]] + [tcl::mathfunc::min $x1 [expr {$x + $half}]]) * 500.0) / 1000.0}]
          foreach offset $offsets {
            lappend points [list $centre [expr {$y + $offset}]]
          }
        }
      }
      if {$under == 0} {
        stop "the $name bump at ($x, $y) covers no $name strap on M9"
      }
    }
  }
  return $points
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
set summary [open $out/summary.txt w]
puts $summary "# database $database"
puts $summary "# grid [expr {$grid eq "" ? "as read" : $grid}], sources $sources, scale [expr {$scale eq "" ? "none" : $scale}]"
puts $summary "# slices [format %.1f $slice_mw] mW each, spine [format %.1f $spine_mw] mW"

foreach name $nets {
  run set_pdnsim_net_voltage -net $name -voltage [expr {$name eq "VDD" ? $supply : 0.0}]
  if {$sources eq "config"} {
    set points [config_points $config $name]
  } else {
    set points [bump_points $block $name]
  }
  if {[llength $points] == 0} {
    stop "no source points for $name"
  }
  set vsrc $out/$name.vsrc
  set handle [open $vsrc w]
  foreach point $points {
    puts $handle "[lindex $point 0],[lindex $point 1],0.1,[expr {$name eq "VDD" ? $supply : 0.0}]"
  }
  close $handle
  note "$name: [llength $points] source points"

  # An open in the grid stops here and not in the solver.
  run check_power_grid -net $name
  file delete -force $out/$name.voltage.csv $out/$name.current.csv
  run analyze_power_grid -net $name -vsrc $vsrc -voltage_file $out/$name.voltage.csv \
    -enable_em -em_outfile $out/$name.current.csv
  if {![file isfile $out/$name.voltage.csv] || [file size $out/$name.voltage.csv] == 0} {
    stop "no voltage file for $name"
  }

  # Worst drop at the slices and at the spine cells
  set worst [dict create slice {0.0 none} spine {0.0 none}]
  set handle [open $out/$name.voltage.csv]
  gets $handle
  set rows 0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      stop "unreadable line in $name.voltage.csv: $line"
    }
    set drop [expr {$name eq "VDD" ? $supply - $voltage : $voltage}]
    set group [expr {[string match u_slice_* $instance] ? "slice" : "spine"}]
    if {$drop > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $drop $instance]
    }
    incr rows
  }
  close $handle
  if {$rows == 0} {
    stop "empty voltage file for $name"
  }
  foreach group {slice spine} {
    lassign [dict get $worst $group] drop instance
    if {$drop <= 0.0 || $drop >= $supply} {
      stop "$name: worst drop at the $group is [format %.4f $drop] V"
    }
    set line [format "%-3s %-5s %6.2f mV %5.2f%%  %s" $name $group [expr {$drop * 1e3}] \
      [expr {100.0 * $drop / $supply}] $instance]
    puts "ir_probe: $line"
    puts $summary $line
  }
  flush $summary
}
close $summary
note "done, $out/summary.txt"
