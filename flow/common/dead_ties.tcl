# ============================================================================
# dead_ties.tcl  Remove tie cells that drive nothing
# ============================================================================

# The chain stitch takes the scan_out ports off their RTL ties, which are
# left with no load.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [[$iterm getNet] getBTerms]]
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "dead_ties: $removed tie cells without a load removed"
