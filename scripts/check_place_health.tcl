# ============================================================================
# check_place_health.tcl  Placed database: constraints, macros and supplies
# ============================================================================
#
# Run inside the flow's environment:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=... run RUN_SCRIPT=this \
#        CHECK_DB=placed.odb CHECK_SDC=mode.sdc
# Fails on an unconstrained endpoint, an SDC name that matches nothing, a
# macro that is unplaced, outside the core or overlapping another, and a
# supply pin on no net.

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL place health: $message"
}

foreach name {CHECK_DB CHECK_SDC SLOW_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL place health: $name is not set"
    exit 1
  }
}
foreach file [list $::env(CHECK_DB) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    puts "FAIL place health: cannot read $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------
read_db $::env(CHECK_DB)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL place health: $::env(CHECK_DB) holds no block"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints read afresh
# ----------------------------------------------------------------------------
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set sdc_log [sta::redirect_string_end]
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {not found|no match|unknown|error} $line]} {
    fail "constraint: $line"
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
set setup_lines 0
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    incr setup_lines
    if {$setup_lines <= 20} {
      fail "check_setup: $line"
    }
  }
}
if {$setup_lines > 20} {
  fail "check_setup: [expr {$setup_lines - 20}] more lines"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[llength $macros] == 0} {
  puts "note: no macros in [$block getName]"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins on no net"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "place health: [llength $macros] macros, [llength [$block getInsts]] instances, $setup_lines check_setup lines"
if {$failures > 0} {
  puts "PLACE HEALTH FAIL ($failures)"
  exit 1
}
puts "PLACE HEALTH PASS"
exit 0
