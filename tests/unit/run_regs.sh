#!/bin/sh
# Unit test of the register file and the APB bridge.
# Usage: run_regs.sh [period_ns]; the core period defaults to design.json's clk period.
# AIM_RTL and AIM_BUILD select another source folder and build folder,
# AIM_JOBS the build parallelism and AIM_SEED the random seed.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${AIM_RTL:-$root/rtl}
build=${AIM_BUILD:-$root/build/unit_regs}
jobs=${AIM_JOBS:-4}
seed=${AIM_SEED:-1}
period=${1:-$(python3 -c "import json; print([c['period_ns'] for c in json.load(open('$root/design.json'))['clocks'] if c['port'] == 'clk'][0])")}

command -v verilator >/dev/null 2>&1 || { echo "run_regs: verilator not found" >&2; exit 1; }
mkdir -p "$build"

verilator --binary --timing -j "$jobs" \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module aim_regs_tb -Mdir "$build" \
  "$rtl/aim_pkg.sv" "$rtl/aim_sync.sv" "$rtl/aim_clock_gate.sv" \
  "$rtl/aim_apb.sv" "$rtl/aim_regs.sv" \
  "$root/tests/unit/cells/ICGx1_ASAP7_75t_L.sv" \
  "$root/tests/unit/aim_regs_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log" >&2; echo "run_regs: build failed" >&2; exit 1; }

status=0
echo "run_regs: core period $period ns"
"$build/Vaim_regs_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 +period_ns="$period" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
if [ "$status" -ne 0 ] || ! grep -q "^aim_regs_tb PASS" "$build/run.log"; then
  echo "run_regs: FAIL (exit status $status)" >&2
  exit 1
fi
echo "run_regs: PASS"
