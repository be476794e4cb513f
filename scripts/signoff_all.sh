#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh  Both levels from a clean checkout to sign-off (make signoff)
# ============================================================================
#
# Usage: scripts/signoff_all.sh
#
# Runs make's stages in order, side by side where the machine's 15 cores
# and 48 GB allow, and keeps each stage's log and times in build/signoff_run
# (stages.csv: stage, start, end, seconds, status). A detailed route peaks
# at 17 to 26 GB, so no two of them run at once:
#   1. the slice to GDS, alone, on 14 threads (the flow is deterministic
#      at a given thread count);
#   2. the slice's two post-route repair passes beside the top's flow to
#      global route, which takes the views of the slice's layout before
#      repair;
#   3. the slice's views, whose LEF must equal that of the layout before
#      repair, then the top to GDS beside the slice's whole sign-off run
#      (-j 3), its own checks and the memory map;
#   4. the top's three repair passes, alone, on the slice's final views
#      (the second only sizes cells when the first leaves setup within
#      40 ps and no hold miss, the third always);
#   5. the top's whole sign-off run (-j 12) beside an extraction of the same
#      layout in a folder of its own, from which the top's views, SLVT
#      share, channels, floorplan and clock checks, scan flush and flat
#      timing are made, and the four-state run;
#   6. hand-off, its read-back and the check of the two extractions.
# Sign-off runs take --record, so runs/signoff.csv is renewed from this run.
# The script stops at the first stage that fails among those a later phase
# needs, and fails at the end if any stage or verdict failed.

set -u
cd "$(dirname "$0")/.."

SLICE_THREADS=${SIGNOFF_SLICE_THREADS:-8}
ALONE=${SIGNOFF_ALONE_THREADS:-14}
BESIDE=${SIGNOFF_BESIDE_THREADS:-12}
BASE_VIEWS=$PWD/build/ddp_slice/views_base
TOP_RC=build/signoff/top_eco3_rc
out=build/signoff_run
mkdir -p "$out"
times=$out/stages.csv
echo "stage,start,end,seconds,status" > "$times"
failed=0

stage() {
  local name=$1
  shift
  local t0 t1 rc
  t0=$(date +%s)
  echo "$(date -u +%FT%TZ) start $name"
  "$@" > "$out/$name.log" 2>&1
  rc=$?
  t1=$(date +%s)
  echo "$name,$(date -u -d @"$t0" +%FT%TZ),$(date -u -d @"$t1" +%FT%TZ),$((t1 - t0)),$rc" >> "$times"
  echo "$(date -u +%FT%TZ) end $name: status $rc after $(((t1 - t0) / 60)) min"
  [ $rc -eq 0 ] || tail -5 "$out/$name.log"
  return $rc
}

halt() {
  echo "signoff_all: stopped, $1 failed; waiting for the stages still running"
  wait
  exit 1
}

start=$(date +%s)

# 1 Slice
stage slice-route make slice-route THREADS="$ALONE" || halt slice-route
stage slice-views-base make slice-views SLICE_LAYOUT=base SLICE_VIEWS="$BASE_VIEWS" || halt slice-views-base

# 2 Slice repair beside the top to global route
stage top-grt make top-grt THREADS=6 TOP_FLOW_VIEWS="$BASE_VIEWS" &
top_job=$!
stage slice-eco make slice-eco THREADS="$SLICE_THREADS" || halt slice-eco
stage slice-eco2 make slice-eco2 THREADS="$SLICE_THREADS" || halt slice-eco2
wait $top_job || halt top-grt

# 3 Slice views, then the top to GDS beside the slice's sign-off
stage slice-views make slice-views || halt slice-views
stage same-slice-lef cmp "$BASE_VIEWS/ddp_slice.lef" build/ddp_slice/views/ddp_slice.lef || halt same-slice-lef
stage top-final make top-final THREADS="$BESIDE" TOP_FLOW_VIEWS="$BASE_VIEWS" &
top_job=$!
(
  rc=0
  stage slice-signoff make slice-signoff SIGNOFF_FLAGS="-j 3 --record" || rc=1
  stage check-slice-final make check-slice-final || rc=1
  stage memory-map make memory-map || rc=1
  exit $rc
) &
slice_job=$!
wait $top_job || halt top-final
wait $slice_job || failed=1

# 4 Top repair, three passes
stage top-eco make top-eco THREADS="$ALONE" || halt top-eco
stage top-eco2 make top-eco2 THREADS="$ALONE" || halt top-eco2
stage top-eco3 make top-eco3 THREADS="$ALONE" || halt top-eco3

# 5 Top sign-off beside the checks on a second extraction of the layout
stage top-signoff make top-signoff SIGNOFF_FLAGS="-j 12 --record" &
signoff_job=$!
(
  stage top-rc signoff run signoff/ddp_top.toml -D layout=eco3 --only parasitics --out "$TOP_RC" || exit 1
  rc=0
  stage top-views make top-views TOP_OUT="$TOP_RC" || rc=1
  stage check-top-final make check-top-final TOP_OUT="$TOP_RC" || rc=1
  stage scan-flush make scan-flush || rc=1
  stage xcheck scripts/xcheck.sh || rc=1
  stage flat-sta make flat-sta TOP_OUT="$TOP_RC" || rc=1
  exit $rc
) &
checks_job=$!
wait $signoff_job || failed=1
wait $checks_job || failed=1

# 6 Hand-off
stage same-extraction scripts/same_extraction.sh "$TOP_RC/parasitics" build/signoff/top_eco3/parasitics || failed=1
stage handoff make handoff || failed=1
stage handoff-check make handoff-check || failed=1
stage handoff-sdc-bad make handoff-sdc-bad || failed=1
for run in build/signoff/slice_eco2 build/signoff/top_eco3; do
  python3 -c "import json,sys; v=json.load(open('$run/report.json'))['verdict']; print('$run', v); sys.exit(v != 'PASS')" \
    || failed=1
done

end=$(date +%s)
echo "signoff_all: $(((end - start) / 60)) min in all, $([ $failed -eq 0 ] && echo 'every stage passed' || echo 'some stage failed')"
awk -F, 'NR > 1 && $5 != 0 { print "  failed: " $1 }' "$times"
exit $failed
