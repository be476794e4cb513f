#!/usr/bin/env bash
# ============================================================================
# same_extraction.sh  Two sign-off extractions of one layout must agree
# ============================================================================
#
# Usage: scripts/same_extraction.sh PARASITICS_A PARASITICS_B
#
# make signoff builds the top's views and runs its own checks on an
# extraction made beside the whole sign-off run, in a folder of its own.
# This compares that extraction with the sign-off run's own, corner by
# corner (SS, TT, FF), with the SPEF header's date left out. It fails on
# any difference and on any missing or empty file.

set -u
if [ $# -ne 2 ]; then
  echo "usage: $0 PARASITICS_A PARASITICS_B" >&2
  exit 2
fi
failed=0
for corner in SS TT FF; do
  a=$1/$corner.spef
  b=$2/$corner.spef
  for file in "$a" "$b"; do
    if [ ! -s "$file" ]; then
      echo "same_extraction: FAIL, $file is missing or empty"
      failed=1
    fi
  done
  [ $failed -eq 0 ] || continue
  if cmp -s <(grep -v '^\*DATE' "$a") <(grep -v '^\*DATE' "$b"); then
    echo "same_extraction: $corner same ($(grep -c '^\*D_NET' "$a") nets)"
  else
    echo "same_extraction: FAIL, $corner differs between $a and $b"
    failed=1
  fi
done
[ $failed -eq 0 ] && echo "same_extraction: PASS" 
exit $failed
