#!/usr/bin/env bash
# Unit testbench of the vector side, built and run for one and two lanes.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit_vstate}
mkdir -p "$build"

sources=(
  "$rtl/aim_pkg.sv"
  "$rtl/aim_clock_gate.sv"
  "$rtl/aim_sram_256x128.sv"
  "$root/tb/macros/fakeram_256x128.sv"
  "$rtl/aim_timer.sv"
  "$rtl/aim_fire.sv"
  "$rtl/aim_profile_table.sv"
  "$rtl/aim_lane.sv"
  "$rtl/aim_vstate_bank.sv"
  "$rtl/aim_vstate.sv"
  "$root/tests/unit/aim_vstate_tb.sv"
)

status=0
for lanes in 1 2; do
  out="$build/lanes$lanes"
  log="$out/sim.log"
  mkdir -p "$out"
  verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module aim_vstate_tb -GLANES="$lanes" \
    --Mdir "$out/obj" -o aim_vstate_tb "${sources[@]}" > "$out/build.log" 2>&1 || {
      echo "build failed for LANES=$lanes, see $out/build.log"
      status=1
      continue
    }
  run_status=0
  "$out/obj/aim_vstate_tb" > "$log" 2>&1 || run_status=$?
  grep -m 20 -E "ERROR|PASS|FAIL|^latency|%Error" "$log" || true
  if [ "$run_status" -ne 0 ]; then
    echo "LANES=$lanes run ended with exit status $run_status"
    status=1
  fi
  if ! grep -q "^PASS aim_vstate_tb LANES=$lanes" "$log" || grep -qE "ERROR|FAIL|%Error" "$log"; then
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "aim_vstate unit test FAILED"
else
  echo "aim_vstate unit test passed"
fi
exit "$status"
