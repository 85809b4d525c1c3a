#!/usr/bin/env bash
# The ordered workload with a skid buffer of DEPTH entries (default 6, the least the specification accepts).
# The RTL is copied with the depth changed in the tile and in the feeders' credits, never edited in place.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
depth=${1:-6}
build="$root/build/skid_depth/depth$depth"
threads=${THREADS:-4}

command -v verilator > /dev/null || { echo "FAIL verilator not found" >&2; exit 1; }
cell_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cell_model" ] || { echo "FAIL missing $cell_model" >&2; exit 1; }

rm -rf "$build"
mkdir -p "$build/rtl"
cp "$root"/rtl/*.sv "$build/rtl/"

# both places that hold the depth must change, or the copy is not the design under test
sed -i "s/parameter int SKID_DEPTH = [0-9]*/parameter int SKID_DEPTH = $depth/" "$build/rtl/vred_tile.sv"
sed -i "s/localparam int SKID_DEPTH = [0-9]*;/localparam int SKID_DEPTH = $depth;/" "$build/rtl/vred.sv"
grep -q "parameter int SKID_DEPTH = $depth\b" "$build/rtl/vred_tile.sv" || { echo "FAIL depth not set in the tile" >&2; exit 1; }
grep -q "localparam int SKID_DEPTH = $depth;" "$build/rtl/vred.sv" || { echo "FAIL depth not set in the top" >&2; exit 1; }

files=$(python3 -c "import json; d = json.load(open('$root/design.json')); print(' '.join(d['files'] + d['bench']['files']))")
sources=""
for file in $files; do
  case "$file" in
    rtl/*) sources="$sources $build/$file" ;;
    *) sources="$sources $root/$file" ;;
  esac
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-initial unique --x-assign unique -j "$threads" --Mdir "$build/obj" --top-module vred_tb -o bench \
  "$cell_model" $sources > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "FAIL build" >&2; exit 1; }

cd "$root"
"$build/obj/bench" +test=workload +period_ns=1.25 > "$build/workload.log" 2>&1 || true
grep "FIGURE\|ERROR\|Error\|error" "$build/workload.log" | head -20
if [ "$(grep -v '^- \|^seed port: ' "$build/workload.log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$build/workload.log"; then
  echo "PASS: ordered workload with SKID_DEPTH = $depth"
else
  tail -5 "$build/workload.log"
  echo "FAIL: ordered workload with SKID_DEPTH = $depth" >&2
  exit 1
fi
