#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl="$root/rtl/vred_fpadd.sv"
count=2000000
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$(realpath "$2"); shift 2 ;;
    --count) count=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

# the clock gate cell model is read from the kit, never copied
cell_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
for file in "$rtl" "$root/rtl/vred_clock_gate.sv" "$cell_model"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file" >&2
    exit 1
  fi
done
command -v verilator >/dev/null || { echo "FAIL verilator not found" >&2; exit 1; }

build="${FPADD_BUILD:-$root/build/tile_rtl/fpadd_test}"
mkdir -p "$build"

verilator --cc --exe --build -j 2 \
  --timescale 1ns/1ps -Wall -Wno-fatal -Wno-SPECIFYIGN -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
  --x-assign unique --x-initial unique \
  -CFLAGS "-O2 -std=c++17 -frounding-math -fsignaling-nans" \
  --Mdir "$build/obj" --top-module vred_fpadd -o fpadd_test \
  "$rtl" "$root/rtl/vred_clock_gate.sv" "$cell_model" \
  "$root/tests/fpadd/fpadd_test.cpp" > "$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  echo "FAIL build" >&2
  exit 1
}

"$build/obj/fpadd_test" --count="$count" --seed="$seed" +verilator+rand+reset+2 | tee "$build/run.log"
