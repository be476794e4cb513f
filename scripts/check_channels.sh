#!/usr/bin/env bash
# ============================================================================
# check_channels.sh  Top channel widths on the placed database
# ============================================================================
#
# Usage: scripts/check_channels.sh [DATABASE [EDIT.tcl]]
# DATABASE defaults to the top's placed database. EDIT.tcl, if given, is
# sourced after the database is read and changes it in memory only (the
# test cases use this to present a bad floorplan).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/ddp_top/results/asap7/ddp_top/base/3_place.odb}
edit=${2:-}

if ! command -v openroad >/dev/null; then
  echo "check_channels: FAIL, openroad not found" >&2
  exit 1
fi
if [[ ! -f "$database" ]]; then
  echo "check_channels: FAIL, no database $database" >&2
  exit 1
fi
if [[ -n "$edit" && ! -f "$edit" ]]; then
  echo "check_channels: FAIL, no edit script $edit" >&2
  exit 1
fi

output=$(CHECK_DATABASE="$database" CHECK_EDIT="$edit" CHECK_LIMIT_UM=12.0 \
  timeout 600 openroad -no_splash -no_init -exit /dev/stdin 2>&1 <<'EOF'
read_db $::env(CHECK_DATABASE)
if {$::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set limit $::env(CHECK_LIMIT_UM)
set misses 0

# ----------------------------------------------------------------------------
# Slices by row
# ----------------------------------------------------------------------------
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set rows(south) {}
set rows(north) {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    puts "MISS [$inst getName] is not placed"
    incr misses
    continue
  }
  set box [$inst getBBox]
  set row [expr {([$box yMin] + [$box yMax]) / 2 < $middle ? "south" : "north"}]
  lappend rows($row) [list [$box xMin] [$inst getName] $box]
}
foreach row {south north} {
  if {[llength $rows($row)] != 4} {
    puts "MISS $row row holds [llength $rows($row)] slices, not 4"
    incr misses
  }
}

# ----------------------------------------------------------------------------
# Gaps
# ----------------------------------------------------------------------------
proc report_gap {label gap} {
  upvar 1 limit limit misses misses dbu dbu
  set width [expr {$gap / double($dbu)}]
  set verdict ok
  if {$width < 0 || $width > $limit} {
    set verdict MISS
    incr misses
  }
  puts [format "%-4s %-34s %8.3f um" $verdict $label $width]
}

foreach row {south north} {
  set previous_name "die west edge"
  set previous_x    [$die xMin]
  foreach entry [lsort -integer -index 0 $rows($row)] {
    lassign $entry x name box
    report_gap "$previous_name to $name" [expr {[$box xMin] - $previous_x}]
    if {$row eq "south"} {
      report_gap "die south edge to $name" [expr {[$box yMin] - [$die yMin]}]
    } else {
      report_gap "$name to die north edge" [expr {[$die yMax] - [$box yMax]}]
    }
    set previous_name $name
    set previous_x    [$box xMax]
  }
  report_gap "$previous_name to die east edge" [expr {[$die xMax] - $previous_x}]
}

puts [expr {$misses == 0 ? "check_channels: PASS" : "check_channels: FAIL, $misses misses"}]
exit [expr {$misses == 0 ? 0 : 1}]
EOF
) && status=0 || status=$?

echo "$output" | grep -E '^(ok|MISS|check_channels|Error|\[ERROR)' || true
if [[ $status -ne 0 ]] || ! grep -q '^check_channels: PASS$' <<<"$output"; then
  grep -q '^check_channels: ' <<<"$output" || echo "check_channels: FAIL, the check did not finish"
  exit 1
fi
