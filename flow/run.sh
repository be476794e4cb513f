#!/usr/bin/env bash
# ============================================================================
# run.sh  Build one level with ORFS into build/
# ============================================================================
#
# Usage: flow/run.sh LEVEL TARGET [MAKE_ARGUMENTS...]
# Example: flow/run.sh ddp_slice place
# TARGET is any ORFS target (synth, floorplan, place, cts, route, finish,
# do-3_3_place_gp, ...). ORFS restarts from the first stage whose inputs
# changed, since every stage keeps its database under build/LEVEL.

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 LEVEL TARGET [MAKE_ARGUMENTS...]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
target=$2
shift 2

config="$root/flow/$level/config.mk"
if [ ! -f "$config" ]; then
  echo "error: no flow settings $config" >&2
  exit 1
fi
: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow directory}"

"$root/flow/setup_platform.sh" "$root/build/$level/platform"

# The SDC files source their common part relative to the repository root.
cd "$root"
exec make --file="$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" "$target" "$@"
