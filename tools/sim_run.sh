#!/bin/sh
# usage: sim_run.sh LOG PASS_LINE SIMULATOR_ARGUMENTS...
# Passes only when the simulator exits 0 and the log's last line is PASS_LINE.
set -u

log=$1
pass=$2
shift 2
simulator=${SIM_EXE:-poppy}

command -v "$simulator" >/dev/null 2>&1 || { echo "FAIL $log: $simulator not found"; exit 1; }
mkdir -p "$(dirname "$log")"

start=$(date +%s)
status=0
"$simulator" sim "$@" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
last=$(tail -1 "$log")

grep -v ': warning: ' "$log" | grep -v "^$pass\$" | tail -20
if [ "$status" -ne 0 ] || [ "$last" != "$pass" ]; then
  echo "FAIL $log (exit $status, ${seconds} s): $last"
  exit 1
fi
echo "PASS $log (${seconds} s)"
