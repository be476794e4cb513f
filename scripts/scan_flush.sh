#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh  Scan shift flush of a stitched netlist in Verilator
# ============================================================================
#
# Usage: scripts/scan_flush.sh [--slice SLICE_NETLIST] [--out DIR] NETLIST
# NETLIST is a Verilog netlist or an .odb database of ddp_slice or ddp_top.
# A top needs the slice's netlist (or database) for its ddp_slice cells, so
# that every slice chain is shifted through its instance.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
slice=""
out=""
while [[ $# -gt 1 ]]; do
  case $1 in
    --slice) slice=$2; shift 2 ;;
    --out)   out=$2; shift 2 ;;
    *)       break ;;
  esac
done
if [[ $# -ne 1 ]]; then
  echo "usage: $0 [--slice SLICE_NETLIST] [--out DIR] NETLIST" >&2
  exit 2
fi
netlist=$1

fail() {
  echo "scan_flush: FAIL, $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in yosys verilator python3 openroad timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -s $netlist ]] || fail "no netlist $netlist"
[[ -z $slice || -s $slice ]] || fail "no slice netlist $slice"

name=$(basename "$netlist")
name=${name%.*}
out=${out:-$root/build/scan/$name}
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)
log=$out/scan_flush.log
package=$out/scan_flush_pkg.sv
wrapper=$out/scan_dut.sv
rm -rf "$out/obj" "$package" "$wrapper" "$out"/*.json "$out/simulation.log"
: > "$log"
echo "scan_flush: $netlist, work folder $out"

platform=${SCAN_PLATFORM:-$root/build/ddp_slice/platform/asap7}
libs=$platform/lib/NLDM
[[ -d $libs ]] || fail "no ASAP7 Liberty in $libs"
icg_model=$root/tb/cells/ICGx1_ASAP7_75t_R.sv
macro_models=("$root/macros/fakeram_256x64.sv" "$root/macros/fakeregfile_64x64.sv")
for file in "$icg_model" "${macro_models[@]}" "$root/tb/scan/scan_flush_tb.sv" "$root/scripts/scan_chains.py"; do
  [[ -f $file ]] || fail "missing $file"
done

# ----------------------------------------------------------------------------
# Netlists from databases
# ----------------------------------------------------------------------------
# Physical-only cells (taps, decaps, fill) have no signal pins and no model.
to_verilog() {
  local database=$1 verilog=$2
  SCAN_DB=$database SCAN_V=$verilog timeout 900 openroad -no_splash -no_init -exit /dev/stdin \
    >> "$log" 2>&1 <<'EOF'
read_db $::env(SCAN_DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_V)
EOF
  [[ $? -eq 0 && -s $verilog ]] || fail "cannot write a netlist from $database (see $log)"
}
if [[ $netlist == *.odb ]]; then
  to_verilog "$netlist" "$out/$name.v"
  netlist=$out/$name.v
fi
if [[ $slice == *.odb ]]; then
  to_verilog "$slice" "$out/ddp_slice.v"
  slice=$out/ddp_slice.v
fi

top=$(awk '$1 == "module" {sub(/[ (;].*/, "", $2); print $2; exit}' "$netlist")
[[ -n $top ]] || fail "no module in $netlist"
if [[ $top != ddp_slice ]] && grep -q '^ *ddp_slice ' "$netlist" && [[ -z $slice ]]; then
  fail "$top instantiates ddp_slice: give the slice's netlist with --slice"
fi
echo "scan_flush: design $top"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Functional models from the slow-corner Liberty of every threshold voltage.
# read_liberty leaves out the clock gates, so each ICG name gets a wrapper
# around the behavioural ICGx1 model.
cells=$out/asap7_cells.v
{
  for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      for file in "$libs"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
        echo "read_liberty -ignore_miss_func -overwrite $file"
      done
    done
  done
  echo "write_verilog -noattr $cells"
} > "$out/cells.ys"
timeout 300 yosys -q -l "$out/cells.yosys.log" "$out/cells.ys" >> "$log" 2>&1 \
  || fail "cell models from Liberty (see $out/cells.yosys.log)"
grep -q '^module SDFHx1_ASAP7_75t_R' "$cells" || fail "no SDFHx1 model in $cells"

icg_wrappers=$out/icg_cells.v
{
  echo "// ICG names mapped onto the behavioural ICGx1_ASAP7_75t_R"
  cat "$libs"/asap7sc7p5t_SEQ_*_SS_nldm_*.lib | grep -o 'cell (ICG[^)]*)' | tr -d '() ' \
    | sed 's/^cell//' | sort -u | grep -v '^ICGx1_ASAP7_75t_R$' \
    | while read -r cell; do
        echo "module $cell (input CLK, input ENA, input SE, output GCLK);"
        echo "  ICGx1_ASAP7_75t_R u_icg (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
        echo "endmodule"
      done
} > "$icg_wrappers"
grep -q '^module ICGx2_ASAP7_75t_R' "$icg_wrappers" || fail "no clock gate names in the Liberty"

# ----------------------------------------------------------------------------
# Chains from the netlist
# ----------------------------------------------------------------------------
to_json() {
  local module=$1 json=$2
  shift 2
  local reads="read_verilog -lib $cells $icg_wrappers; read_verilog -sv -lib $icg_model ${macro_models[*]}"
  for library in "${@:1:$#-1}"; do
    reads+="; read_verilog -lib $library"
  done
  timeout 900 yosys -q -l "$json.log" \
    -p "$reads; read_verilog ${*: -1}; hierarchy -check -top $module; write_json $json" \
    >> "$log" 2>&1 || fail "cannot read $module from ${*: -1} (see $json.log)"
}

trace_status=0
if [[ $top == ddp_slice ]]; then
  to_json ddp_slice "$out/ddp_slice.json" "$netlist"
  python3 "$root/scripts/scan_chains.py" "$out/ddp_slice.json" --top ddp_slice \
    --table "$out/ddp_slice.chains.json" --package "$package" --wrapper "$wrapper" | tee -a "$log"
  trace_status=${PIPESTATUS[0]}
  sources=("$netlist")
else
  to_json ddp_slice "$out/ddp_slice.json" "$slice"
  python3 "$root/scripts/scan_chains.py" "$out/ddp_slice.json" --top ddp_slice \
    --table "$out/ddp_slice.chains.json" | tee -a "$log"
  trace_status=${PIPESTATUS[0]}
  to_json "$top" "$out/$top.json" "$slice" "$netlist"
  python3 "$root/scripts/scan_chains.py" "$out/$top.json" --top "$top" \
    --partition "ddp_slice=$out/ddp_slice.chains.json" \
    --table "$out/$top.chains.json" --package "$package" --wrapper "$wrapper" | tee -a "$log"
  [[ ${PIPESTATUS[0]} -eq 0 ]] || trace_status=1
  sources=("$slice" "$netlist")
fi
[[ -s $package && -s $wrapper ]] || fail "chains not found in $netlist"
chains=$(awk -F'= *|;' '/localparam int Chains/ {print $2}' "$package")
[[ $chains -gt 0 ]] || fail "no chain count in $package"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# Three threads at most, and no host-specific code generation.
echo "scan_flush: building the flush of $chains chains"
start=$SECONDS
timeout 3600 verilator --binary --timing --timescale 1ns/1ps -j 3 -O3 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_flush_tb -Mdir "$out/obj" -o scan_flush \
  "$package" "$wrapper" "$root/tb/scan/scan_flush_tb.sv" \
  "$cells" "$icg_wrappers" "$icg_model" "${macro_models[@]}" "${sources[@]}" \
  > "$out/verilator.log" 2>&1 || fail "Verilator build (see $out/verilator.log)"
echo "scan_flush: built in $((SECONDS - start)) s"

start=$SECONDS
timeout 1800 "$out/obj/scan_flush" > "$out/simulation.log" 2>&1
status=$?
cat "$out/simulation.log" >> "$log"
grep -v '^- ' "$out/simulation.log"
echo "scan_flush: simulated in $((SECONDS - start)) s"

passed=$(grep -c ' pass$' "$out/simulation.log")
if [[ $status -ne 0 ]] || ! grep -q '^scan flush: PASS' "$out/simulation.log" || [[ $passed -ne $chains ]]; then
  fail "$top, $passed of $chains chains shift correctly (see $out/simulation.log)"
fi
if [[ $trace_status -ne 0 ]]; then
  fail "$top, the netlist trace found faults although the flush passed"
fi
echo "scan_flush: PASS, $top, all $chains chains shift by their netlist length"
