# ============================================================================
# scan_swap.tcl  Replace plain flops by scan flops
# ============================================================================

# Every DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage, with SE
# on the test enable port. SI stays open until scan_stitch.tcl orders the
# chains after the first placement. Synchronizer stages keep their plain
# flops, so that no chain starts or ends on one.

set scan_enable_port [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]
set scan_exclude     [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : "*sync_q*"}]

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  error "scan_swap: no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set swapped 0
set kept    0
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  if {[string match $scan_exclude [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster "SDFH${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFH${drive}_ASAP7_75t_${vt} for [$inst getName]"
  }

  # SDFH has two pins more than DFFHQN, which swapMaster refuses, so the
  # flop is rebuilt under its own name on the same nets.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}

puts "scan_swap: $swapped flops swapped to SDFH, $kept synchronizer flops kept"
