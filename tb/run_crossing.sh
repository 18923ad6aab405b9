#!/bin/sh
# ============================================================================
# run_crossing.sh  Crossing reset run of the top testbench
# ============================================================================
# Usage: tb/run_crossing.sh [seed], from anywhere; output under
# build/top_rtl/crossing/
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/top_rtl/crossing
seed=${1:-1}
cd "$root"
mkdir -p "$out"

# Sources of the design's bench, the wrapper, and the macro and kit cell models
sources=$(python3 -c "import json; d = json.load(open('designs/ljd_top.json')); print(' '.join(d['files'] + d['bench']['files']))")
models="macros/model/fakeram_256x128.v macros/model/fakeram_256x64.v macros/model/fakeregfile_128x64.v"
cells=$(ls flow/check/models/*.v)

rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module ljd_crossing_tb -Mdir "$out/obj" -o bench -Irtl -Itb \
  $models $cells $sources tb/ljd_crossing_tb.sv > "$out/build.log" 2>&1 \
  || { echo "crossing_reset FAIL build, see $out/build.log"; exit 1; }

"$out/obj/bench" +test=crossing_reset +seed=$seed > "$out/run.log" 2>&1 || true
if grep -q "^BENCH PASS" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"; then
  echo "crossing_reset PASS"
else
  grep -m 3 "BENCH FAIL" "$out/run.log" || echo "crossing_reset FAIL no verdict, see $out/run.log"
  exit 1
fi
