# ============================================================================
# slice_faults.tcl  Bad inputs: one planted fault in a placed slice
# ============================================================================
#
# Usage: CASE_IN=3_place.odb CASE_OUT=bad.odb CASE_FAULT=NAME \
#          openroad -no_init -exit tests/cases/slice_faults.tcl
# NAME is one of: crowded, flipped_way, pin_edge, halo, supply, chain,
# high_route.

read_db $::env(CASE_IN)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc first_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lindex [lsort -dictionary -index 0 $found] 0 1]
}

switch -- $::env(CASE_FAULT) {
  crowded {
    # 8,000 extra BUFx24 cells on the core origin, about 12 points more utilization
    set master [$db findMaster BUFx24_ASAP7_75t_R]
    set core [$block getCoreArea]
    for {set i 0} {$i < 8000} {incr i} {
      set inst [odb::dbInst_create $block $master "crowd_$i"]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
    }
  }
  flipped_way {
    # Way 0 turned so that its pins face away from the channel
    set way [first_of fakeram_256x64]
    $way setPlacementStatus PLACED
    $way setOrient R0
    $way setPlacementStatus FIRM
  }
  pin_edge {
    # tx_valid moved from the port edge to the spine edge
    set bterm [$block findBTerm tx_valid]
    set bpin  [lindex [$bterm getBPins] 0]
    set box   [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set height [$box getDY]
    set x0 [$box xMin]
    set x1 [$box xMax]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    set die [$block getDieArea]
    odb::dbBox_create $bpin $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]
    $bpin setPlacementStatus PLACED
  }
  halo {
    # A flop pushed against the pin edge of lane 0
    set lane [[first_of fakeregfile_64x64] getBBox]
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$lane xMax] + $dbu / 4}] [$lane yMin]
        break
      }
    }
  }
  supply {
    # One cell loses its VDD connection
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  chain {
    # The SI of one scan flop is cut
    set count 0
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && [incr count] == 100} {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  high_route {
    # One signal net gets a wire on M7, above the slice's top layer
    set layer [[$db getTech] findLayer M7]
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
        break
      }
    }
    set core [$block getCoreArea]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      set wire [odb::dbWire_create $net]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint [$core xMin] [$core yMin]
    $encoder addPoint [expr {[$core xMin] + 10 * $dbu}] [$core yMin]
    $encoder end
  }
  default {
    error "unknown fault $::env(CASE_FAULT)"
  }
}

write_db $::env(CASE_OUT)
