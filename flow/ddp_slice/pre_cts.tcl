# ============================================================================
# pre_cts.tcl  Clock wire model and SRAM clock pins before the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 and above, so it is sized against M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Left on the clock net, the SRAMs get a macro tree of their own, clocked
# well apart from the registers that drive their inputs. Their clock pins
# are taken off the net here, and post_cts.tcl hangs them on the register
# tree's leaves.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "pre_cts: no net on port clk"
}
set clock_net [$clock_port getNet]

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    if {[$iterm getNet] ne $clock_net} {
      error "pre_cts: [$inst getName]/[[$iterm getMTerm] getName] is not on net [$clock_net getName]"
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}

# 8 table ways with one clock, 4 frame-buffer lanes with two
if {[llength $::sram_clock_pins] != 16} {
  error "pre_cts: [llength $::sram_clock_pins] SRAM clock pins on clk, expected 16"
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off [$clock_net getName]"

# ----------------------------------------------------------------------------
# Port buffers at their pins
# ----------------------------------------------------------------------------
# Global placement leaves a port's buffer anywhere along its net, and a
# scan_out buffer stood 145 um from its pin. The top's timing on the slice
# views sees neither that wire's delay nor its slew, so each buffer that is
# alone on a port's net is moved onto the pin before the tree is built.
set core [$block getCoreArea]
set moved 0
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $clock_net} {
    continue
  }
  set iterms [$net getITerms]
  set inst [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : "NULL"}]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    lappend unbuffered [$bterm getName]
    continue
  }
  set pin  [$bterm getBBox]
  set cell [$inst getMaster]
  set x [expr {([$pin xMin] + [$pin xMax] - [$cell getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$cell getHeight]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$cell getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$cell getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if {[llength $unbuffered]} {
  error "pre_cts: ports without a single buffer on their net: [join $unbuffered { }]"
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
puts "pre_cts: $moved port buffers moved onto their pins"
