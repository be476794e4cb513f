# ============================================================================
# top_floorplan_bad.tcl  Bad top floorplan: R0 north slice, pin on M8
# ============================================================================

set block [ord::get_db_block]

# u_slice_5 loses its mirror.
set slice [$block findInst u_slice_5]
$slice setPlacementStatus PLACED
$slice setOrient R0

# rep_in[0] moves to the north edge on M8.
set bpin [lindex [[$block findBTerm {rep_in[0]}] getBPins] 0]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm {rep_in[0]}]]
set top [[$block getDieArea] yMax]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M8] 100000 [expr {$top - 400}] 100040 $top
$bpin setPlacementStatus PLACED
