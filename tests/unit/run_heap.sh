#!/bin/sh
# Usage: [RTL_DIR=dir] [BUILD_DIR=dir] run_heap.sh [rtl_dir] [build_dir] [seed]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-${RTL_DIR:-$root/rtl}}
build=${2:-${BUILD_DIR:-$root/build/unit_heap}}
seed=${3:-1}

mkdir -p "$build"
verilator --binary --timing -j 4 --assert \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module aim_heap_tb --Mdir "$build" -o aim_heap_tb \
  "$root/tests/unit/cells/ICGx1_ASAP7_75t_L.sv" \
  "$root/tb/macros/fakeram7_64x28.sv" \
  "$root/tb/macros/fakeram7_128x64.sv" \
  "$root/tb/macros/fakeram_256x64.sv" \
  "$rtl/aim_clock_gate.sv" \
  "$rtl/aim_sram_64x28.sv" \
  "$rtl/aim_sram_128x64.sv" \
  "$rtl/aim_sram_256x64.sv" \
  "$rtl/aim_heap_decide.sv" \
  "$rtl/aim_heap_queue.sv" \
  "$rtl/aim_heap_owed.sv" \
  "$rtl/aim_heap.sv" \
  "$root/tests/unit/aim_heap_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "FAIL aim_heap_tb: build"
  exit 1
}

log=$build/run.log
status=0
"$build/aim_heap_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || status=$?
cat "$log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS aim_heap_tb' "$log"; then
  echo "FAIL aim_heap_tb: exit status $status"
  exit 1
fi
