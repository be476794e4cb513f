#!/bin/bash
# ============================================================================
# xcheck.sh  Four-state simulation of ddp_top in Icarus
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
work=${XCHECK_BUILD:-build/xcheck}
limit=${XCHECK_TIMEOUT:-120}

fail() {
  echo "XCHECK FAILED: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

[ -f rtl/ddp_pkg.sv ] || fail "rtl/ddp_pkg.sv missing"
[ -f rtl/ddp_top.sv ] || fail "rtl/ddp_top.sv missing"
[ -f tb/ddp_top_xcheck_tb.sv ] || fail "tb/ddp_top_xcheck_tb.sv missing"

design=(rtl/ddp_pkg.sv)
for file in rtl/*.sv macros/*.sv tb/cells/*.sv; do
  [ "$file" = rtl/ddp_pkg.sv ] || design+=("$file")
done

# A file given as an argument stands in for the design file of the same name
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "$replacement missing"
  name=$(basename "$replacement")
  found=0
  for i in "${!design[@]}"; do
    if [ "$(basename "${design[$i]}")" = "$name" ]; then
      design[$i]=$replacement
      found=1
    fi
  done
  [ $found = 1 ] || fail "$name replaces no design file"
  echo "xcheck: $replacement replaces the design's $name"
done

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/xcheck.vvp" "$work/compile.log" "$work/run.log"

iverilog -g2012 -s ddp_top_xcheck_tb -o "$work/xcheck.vvp" \
  "${design[@]}" tb/ddp_top_xcheck_tb.sv > "$work/compile.log" 2>&1
status=$?
[ $status = 0 ] && [ -f "$work/xcheck.vvp" ] || {
  tail -20 "$work/compile.log"
  fail "compile failed, see $work/compile.log"
}

timeout "$limit" vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
[ $status = 124 ] && fail "simulation timed out after $limit s"
[ $status = 0 ] || fail "simulation exited with status $status"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# Every line must be one that the testbench or vvp is known to print
unknown_lines=$(grep -v -E '^XCHECK (PASS|FAIL|CHECKED) |^XCHECK PASS$|^[^ ]+:[0-9]+: \$finish called at [0-9]+ \(1ps\)$|^$' "$work/run.log")
[ -z "$unknown_lines" ] || {
  echo "$unknown_lines" | head -20
  fail "unparsed lines in $work/run.log"
}

grep -E '^XCHECK (FAIL|CHECKED) ' "$work/run.log" | head -40
passes=$(grep -c -x 'XCHECK PASS' "$work/run.log")
failures=$(grep -c '^XCHECK FAIL' "$work/run.log")
[ "$failures" = 0 ] || fail "$failures unknown or missing values"
[ "$passes" = 1 ] || fail "no verdict line in $work/run.log"
echo "XCHECK PASSED"
