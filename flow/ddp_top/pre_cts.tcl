# ============================================================================
# pre_cts.tcl  Slice clock pins off the register tree
# ============================================================================

# The tree builder would put the eight slice clk pins on a macro tree of
# their own, which trial runs left up to 160 ps apart. The pins are taken
# off the clock net here and get their own H-tree after the register tree
# is built (slice_clock_tree.tcl).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set taken 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ddp_slice"} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    utl::error FLW 851 "[$inst getName]/clk is not on the clk port net"
  }
  $pin disconnect
  incr taken
}
if {$taken != 8} {
  utl::error FLW 852 "$taken slice clk pins taken off the clock net, not 8"
}
utl::info FLW 853 "8 slice clk pins taken off the clock net until the register tree is built"
