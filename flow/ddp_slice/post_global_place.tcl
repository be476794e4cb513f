# ============================================================================
# post_global_place.tcl  Tie cells and supply pins after global placement
# ============================================================================

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Global placement removes the synthesis buffers, and the one behind a
# TIEHI cell hands that cell all eight of its loads. Each further load of a
# tie net gets its own tie cell beside it. The other ties are left where
# they are: a full repair_tie_fanout, or the top's split before placement,
# moved the slice's placement and crowded its rx inputs with hold buffers.
source [file join [file dirname [info script]] .. common dead_ties.tcl]

set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0]
  set loads [lmap iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  foreach load [lrange $loads 1 end] {
    incr split
    set tie [odb::dbInst_create $block $master "tie_split_$split"]
    set net [odb::dbNet_create $block "tie_split_net_$split"]
    $load disconnect
    $load connect $net
    [$tie findITerm [[$output getMTerm] getName]] connect $net
    set pin [$load getBBox]
    $tie setLocation [$pin xMin] [$pin yMin]
    $tie setPlacementStatus PLACED
  }
}
puts "post_global_place: $split tie loads given a tie cell of their own"

# ----------------------------------------------------------------------------
# Supply pins of the new cells
# ----------------------------------------------------------------------------
global_connect
