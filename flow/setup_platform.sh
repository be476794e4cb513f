#!/usr/bin/env bash
# ============================================================================
# setup_platform.sh  Run-time ASAP7 platform without the withdrawn SRAM
# ============================================================================
#
# Usage: flow/setup_platform.sh DESTINATION
# Builds DESTINATION/asap7 as a tree of links into the installed platform.
# Every view of fakeram_256x128 is left out, so a stray reference to the
# withdrawn macro fails at link instead of passing with a stale view.

set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 DESTINATION" >&2
  exit 2
fi

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
withdrawn="fakeram_256x128"
target="$1/asap7"

if [ ! -f "$source_dir/config.mk" ]; then
  echo "error: no ASAP7 platform in $source_dir" >&2
  exit 1
fi

# Fresh link tree
rm -rf "$target"
mkdir -p "$1"
cp -rs "$source_dir" "$target"

# Withdrawn macro
find "$target" -name "${withdrawn}*" -exec rm -f {} +

# The copy must hold no view and no mention of the withdrawn macro.
left=$(find -L "$target" -name "*${withdrawn}*" | head -n 1)
if [ -n "$left" ]; then
  echo "error: $left is still in the platform copy" >&2
  exit 1
fi
mentions=$(grep -RlI --exclude='*.gz' "$withdrawn" "$target" | head -n 1 || true)
if [ -n "$mentions" ]; then
  echo "error: $mentions names $withdrawn" >&2
  exit 1
fi

echo "platform: $target (without $withdrawn)"
