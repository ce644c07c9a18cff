#!/bin/bash
# Testbench runs in Verilator at chosen core periods, outside the sign-off command, which
# runs each run at design.json's period only. Builds the bench once with the clock probe as
# a second top, runs every run of RUNS (one plusargs line each) at every period, judges
# each with scripts/check_bench_run.py and writes a table of verdicts and run times.
#
#   scripts/bench_ratio.sh DIR RUNS_FILE PERIOD... [-- EXTRA_FILE...]
#
# EXTRA_FILE: further modules for the build (a trace probe). BENCH_REUSE may name the obj
# folder of an earlier build of the same sources, which is then run as it is. Exits 1 when
# a run fails.
set -u
dir=$1; runs=$2; shift 2
periods=()
extra=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then shift; extra=("$@"); break; fi
  periods+=("$1"); shift
done
[ ${#periods[@]} -gt 0 ] || { echo "bench_ratio: no periods" >&2; exit 1; }
[ -s "$runs" ] || { echo "bench_ratio: no runs in $runs" >&2; exit 1; }
command -v verilator >/dev/null || { echo "bench_ratio: verilator not found" >&2; exit 1; }
threads=${BENCH_RATIO_THREADS:-4}
files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") || exit 1
mkdir -p "$dir"
obj=${BENCH_REUSE:-$dir/obj}
if [ -z "${BENCH_REUSE:-}" ]; then
# the bench's top and the probes are the only modules no other instantiates
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP -j "$threads" --Mdir "$obj" -o bench -Itb/macros \
  tests/unit/cells/ICGx1_ASAP7_75t_L.sv $files tests/reset/bench_clock_probe.sv "${extra[@]}" \
  > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; echo "bench_ratio: build failed" >&2; exit 1; }
fi
[ -x "$obj/bench" ] || { echo "bench_ratio: no bench in $obj" >&2; exit 1; }
status=0
table="$dir/runs.txt"
printf "%-22s %-8s %-6s %s\n" "run" "period" "seconds" "verdict" > "$table"
for period in "${periods[@]}"; do
  while read -r run; do
    [ -n "$run" ] || continue
    name=$(echo "$run" | sed 's/+//g; s/ /,/g')
    log="$dir/$name@$period.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$obj/bench" +verilator+quiet +verilator+seed+1 $run +period_ns="$period" > "$log" 2>&1
    rc=$?
    seconds=$(python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.1f}')" "$start" "$(date +%s.%N)")
    # Verilator's own closing lines are not the bench's
    grep -v -E '^- (.*: Verilog \$finish|S i m u l a t i o n|Verilator: )' "$log" > "$log.bench"
    verdict=$(python3 scripts/check_bench_run.py "$log.bench" --status $rc --pass-line "BENCH PASS" --period "$period" --name "$name at $period ns") || status=1
    echo "$verdict"
    printf "%-22s %-8s %-6s %s\n" "$name" "$period" "$seconds" "$(echo "$verdict" | cut -d' ' -f1)" >> "$table"
  done < "$runs"
done
cat "$table"
exit $status
