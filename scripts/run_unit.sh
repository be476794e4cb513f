#!/bin/bash
# ============================================================================
# run_unit.sh  Build and run the unit testbenches in Verilator
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
work=${UNIT_BUILD:-build/unit}
threads=${THREADS:-2}
bench_dir=${UNIT_DIR:-tb/unit}

command -v verilator > /dev/null || { echo "UNIT FAILED: verilator not found"; exit 1; }

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  for file in "$bench_dir"/*_tb.sv; do
    benches+=("$(basename "$file" .sv)")
  done
fi

design=(rtl/ddp_pkg.sv)
for file in rtl/*.sv macros/*.sv tb/cells/*.sv; do
  [ "$file" = rtl/ddp_pkg.sv ] || design+=("$file")
done

# ----------------------------------------------------------------------------
# One build and run per bench
# ----------------------------------------------------------------------------
# A bench passes only when it prints its own PASS line and exits cleanly.
failed=0
mkdir -p "$work"
for bench in "${benches[@]}"; do
  source_file=$bench_dir/$bench.sv
  if [ ! -f "$source_file" ]; then
    echo "UNIT FAILED: $source_file missing"
    failed=1
    continue
  fi
  rm -rf "${work:?}/$bench"
  if ! timeout 900 verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
         --top-module "$bench" -Mdir "$work/$bench" "${design[@]}" "$source_file" \
         > "$work/$bench.build.log" 2>&1; then
    echo "UNIT FAILED: $bench does not build, see $work/$bench.build.log"
    failed=1
    continue
  fi
  timeout 600 "$work/$bench/V$bench" > "$work/$bench.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^$bench: PASS" "$work/$bench.log" \
       || grep -q -E "FAIL|%Error|[1-9][0-9]* errors" "$work/$bench.log"; then
    echo "UNIT FAILED: $bench (exit $status), see $work/$bench.log"
    failed=1
  else
    echo "unit: $bench passed"
  fi
done

[ $failed -eq 0 ] && echo "UNIT PASSED" || exit 1
