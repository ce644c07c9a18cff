#!/usr/bin/env bash
# unit test of aim_ingress and aim_qctx
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit_qctx}

mkdir -p "$build"
verilator --binary --timing -j 4 --assert --timescale 1ns/1ps \
  --top-module aim_qctx_tb --Mdir "$build" -o aim_qctx_tb \
  "$rtl/aim_pkg.sv" \
  "$rtl/aim_clock_gate.sv" \
  "$root/tests/unit/cells/ICGx1_ASAP7_75t_L.sv" \
  "$root/tb/macros/fakeram_256x128.sv" \
  "$rtl/aim_sram_256x128.sv" \
  "$rtl/aim_qctx_fifo.sv" \
  "$rtl/aim_ingress.sv" \
  "$rtl/aim_qctx_event_buffer.sv" \
  "$rtl/aim_qctx_bank.sv" \
  "$rtl/aim_qctx.sv" \
  "$root/tests/unit/aim_qctx_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "FAIL: build"
  exit 1
}

"$build/aim_qctx_tb" +verilator+seed+${SEED:-1} | tee "$build/run.log"
grep -q '^PASS$' "$build/run.log"
