# ============================================================================
# io_constraints.tcl  Slice pin edges by interface
# ============================================================================

# Port edge south, spine edge north. Regions are fractions of the die width,
# west to east. The port edge keeps its middle third free, where the
# frame-buffer macros stand on the core edge: rx pins above them crowded
# M4 to M6 around the macro channels in the first global route.

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_w  [expr {[$die dx] / double($dbu)}]

# Port names that match any of the patterns
proc ports_like {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  if {![llength $found]} {
    error "no port matches $patterns"
  }
  return $found
}

proc edge_span {edge from to die_x0 die_w} {
  set x0 [format %.3f [expr {$die_x0 + $from * $die_w}]]
  set x1 [format %.3f [expr {$die_x0 + $to * $die_w}]]
  return "$edge:$x0-$x1"
}

# ----------------------------------------------------------------------------
# Port edge (south)
# ----------------------------------------------------------------------------
# Ingress stream, verdict strobes and scan chains
set_io_pin_constraint -region [edge_span bottom 0.02 0.32 $die_x0 $die_w] \
  -pin_names [ports_like {rx_* st_* scan_in* scan_out*}]

# Egress stream
set_io_pin_constraint -region [edge_span bottom 0.68 0.98 $die_x0 $die_w] \
  -pin_names [ports_like {tx_*}]

# ----------------------------------------------------------------------------
# Spine edge (north)
# ----------------------------------------------------------------------------
# Requests, above the hash
set_io_pin_constraint -region [edge_span top 0.02 0.25 $die_x0 $die_w] \
  -pin_names [ports_like {lq_*}]

# Lookups and verdicts, above the shard logic
set_io_pin_constraint -region [edge_span top 0.25 0.44 $die_x0 $die_w] \
  -pin_names [ports_like {lk_* vd_*}]

# Clock, reset, test enable and time base
set_io_pin_constraint -region [edge_span top 0.44 0.50 $die_x0 $die_w] \
  -pin_names [ports_like {clk srst_n scan_en ts_tick}]

# Configuration bus
set_io_pin_constraint -region [edge_span top 0.50 0.74 $die_x0 $die_w] \
  -pin_names [ports_like {cfg_*}]

# Returned verdicts
set_io_pin_constraint -region [edge_span top 0.74 0.98 $die_x0 $die_w] \
  -pin_names [ports_like {vr_*}]
