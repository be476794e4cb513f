# ============================================================================
# top_clock_late_slice.tcl  Bad top clock tree: u_slice_3 clocked late
# ============================================================================

# Twelve buffers go in series ahead of the slice's clk pin, which makes it
# about 200 ps later than the spine registers at the slow corner.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set pin    [[$block findInst u_slice_3] findITerm clk]
set box    [$pin getBBox]
set net    [$pin getNet]

$pin disconnect
set previous $net
for {set stage 0} {$stage < 12} {incr stage} {
  set buffer [odb::dbInst_create $block $master late_clock_$stage]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block late_clock_net_$stage]
  [$buffer findITerm Y] connect $previous
}
$pin connect $previous
