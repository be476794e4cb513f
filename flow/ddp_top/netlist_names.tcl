# ============================================================================
# netlist_names.tcl  Net names apart from instance names
# ============================================================================

# Verilog keeps nets and instances of a module in one name space, so a net
# that carries an instance's name gets a suffix before the netlist is
# written. Databases from before slice_clock_tree.tcl named its nets apart
# hold 26 such nets.
set block   [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 865 "$renamed nets renamed apart from instances"
