#!/bin/bash
# ============================================================================
# eco_run.sh  A level's post-route repair, restarted on DRT-1231
# ============================================================================
# Usage: eco_run.sh LOG_DIR RESULTS_DIR make-command [variables...]
#
# Runs eco.tcl by the given flow make command (its 'run' target is added
# here). When the detailed route stops on a pin without access point
# (DRT-1231), the cell named in that error gets its wires and those of its
# neighbours routed afresh by eco_route.tcl, from the database that eco.tcl
# kept ahead of its route, and the route starts again. Each restart adds
# the new cell. Any other failure, a cell that stops the router twice or a
# fourth restart ends the run with an error.
set -u
log_dir=$1
results=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)

"$@" RUN_SCRIPT="$here/eco.tcl" RUN_LOG_NAME_STEM=5_4_eco run && exit 0
log=$log_dir/5_4_eco.log
cells=""
for try in 1 2 3 4; do
  cell=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\)\/[^/ ]* does not have access point$/\1/p' "$log" | tail -1)
  if [ -z "$cell" ]; then
    echo "eco_run: the repair failed, and not on DRT-1231 (see $log)"
    exit 1
  fi
  case " $cells " in
    *" $cell "*) echo "eco_run: $cell stopped the router again (see $log)"; exit 1 ;;
  esac
  cells="${cells:+$cells }$cell"
  echo "eco_run: restart $try of the detailed route, with the wires of: $cells"
  log=$log_dir/5_4_eco_route_$try.log
  # The flow's make reads a dollar as its own, so each is doubled.
  "$@" RUN_SCRIPT="$here/eco_route.tcl" RUN_LOG_NAME_STEM=5_4_eco_route_$try \
    ECO_ROUTE_DB="$results/5_4_eco_grt.odb" ECO_REROUTE="${cells//\$/\$\$}" run && exit 0
done
echo "eco_run: the detailed route still stops after $((try)) restarts"
exit 1
