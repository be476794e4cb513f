# ============================================================================
# top_scan_open.tcl  Bad top scan chains: chain 131 cut open
# ============================================================================

# The scan input of a flop in the middle of chain 131 is disconnected, so
# the chain stops there and the flops behind it are on no chain.
set block [ord::get_db_block]
set net   [[$block findBTerm {scan_in[131]}] getNet]
set cut   ""
for {set stage 0} {$stage < 60 && $net ne "NULL"} {incr stage} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set cut  $iterm
      set next [[$inst findITerm QN] getNet]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  set net $next
}
if {$cut eq ""} {
  error "top_scan_open: chain 131 has no scan flop to cut"
}
$cut disconnect
