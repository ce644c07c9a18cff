#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/formal}

command -v sby >/dev/null 2>&1 || { echo "FAIL heap_pointer: sby not found"; exit 1; }
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root/tests/formal" || exit 1

status=0

# bit 4 inverted at the register's output: equal by induction
start=$(date +%s)
sby -f heap_pointer.sby -d "$build/heap_pointer_q" q > "$build/heap_pointer_q.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))
grep -E 'summary: (engine_0|successful)' "$build/heap_pointer_q.log"
if [ "$rc" -eq 0 ] && grep -q 'successful proof by k-induction' "$build/heap_pointer_q.log"; then
  echo "PASS heap_pointer q: outputs equal from reset (${seconds} s)"
else
  echo "FAIL heap_pointer q: exit $rc, see $build/heap_pointer_q.log (${seconds} s)"
  status=1
fi

# bit 4 inverted for the read address and the increment only: a counterexample from reset
start=$(date +%s)
sby -f heap_pointer.sby -d "$build/heap_pointer_hold" hold > "$build/heap_pointer_hold.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))
grep -E 'summary: (engine_0|counterexample)' "$build/heap_pointer_hold.log"
if [ "$rc" -eq 2 ] && grep -q 'returned FAIL for basecase' "$build/heap_pointer_hold.log"; then
  echo "PASS heap_pointer hold: counterexample found (${seconds} s)"
else
  echo "FAIL heap_pointer hold: exit $rc, no counterexample, see $build/heap_pointer_hold.log (${seconds} s)"
  status=1
fi

exit $status
