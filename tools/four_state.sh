#!/bin/bash
# ----------------------------------------------------------------------
# four_state.sh     Four-state check of tse_top outputs after reset
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

# A file list other than tb/bench.f may be given, such as a broken copy
# or the routed netlists, a log folder of its own, and the reset check
# bench of a patched copy of the sources
files=${1:-tb/bench.f}
log_dir=${2:-build/four_state}
check_bench=${3:-tb/tse_reset_check_tb.sv}
mkdir -p "$log_dir"

if ! command -v poppy > /dev/null; then
  echo "four_state: poppy not found"
  exit 1
fi

# One run from unknown flops, then three from random two-state starts of
# tse_top. RTL assertions are left out, because a reset that starts
# asserted acts only at the first clock edge and they would judge the
# random state before it.
passed=0
failed=0
for start in four-state random:1 random:2 random:3; do
  log=$log_dir/${start/:/_}.log
  if [ "$start" = four-state ]; then
    options=()
  else
    options=(--two-state="$start" --two-state-module tse_top)
  fi
  poppy sim -f "$files" "$check_bench" --top tse_reset_check_tb --seed 1 --no-assert "${options[@]}" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^RESET CHECK PASS" "$log" && ! grep -q "RESET CHECK FAIL\|ERROR" "$log"; then
    echo "four_state: $start: pass"
    passed=$((passed + 1))
  else
    echo "four_state: $start: FAIL (exit $status, log $log)"
    grep -m 5 "ERROR\|error\|RESET CHECK" "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
