#!/bin/bash
# Clock gate bench run

set -u -o pipefail

if [ $# -ne 6 ]; then
  echo "usage: run_gating.sh SIMULATOR_COMMAND FILE_LIST TEST PERIOD_NS GATES LOG" >&2
  exit 2
fi
simulator=$1
files=$2
test_name=$3
period_ns=$4
gates=$5
log=$6

# Run the testbench with the checkers bound in
echo "gating: $test_name: running"
start=$SECONDS
status=0
$simulator "$files" +test="$test_name" +period_ns="$period_ns" > "$log" 2>&1 || status=$?
seconds=$((SECONDS - start))

# Judge the run: simulator exit, the testbench's last line, errors, and one clean line per gate
failures=()
if [ "$status" -ne 0 ]; then
  failures+=("the simulator exited with $status")
fi
last=$(grep -v -E -e '^gating: ' -e '^$' -e '^ +Time: ' "$log" | tail -n 1)
if [ "$last" != "BENCH PASS" ]; then
  failures+=("the testbench's last line is '$last', not BENCH PASS")
fi
errors=$(grep -c -E '^(ERROR|%Error|Error)|BENCH FAIL' "$log")
if [ "$errors" -ne 0 ]; then
  failures+=("$errors error lines")
fi
summaries=$(grep -c -E '^gating: .*, [0-9]+ misses$' "$log")
if [ "$summaries" -ne "$gates" ]; then
  failures+=("$summaries gate lines for $gates gates")
fi
missed=$(grep -E '^gating: .*, [0-9]+ misses$' "$log" | grep -c -v ', 0 misses$')
if [ "$missed" -ne 0 ]; then
  failures+=("$missed gates with misses")
fi

# Report the failures with the first error lines of the checkers and of the testbench
if [ ${#failures[@]} -ne 0 ]; then
  grep -E '^(ERROR|%Error|Error).*gating: ' "$log" | head -n 10
  grep -E '^(ERROR|%Error|Error)|BENCH FAIL' "$log" | grep -v 'gating: ' | head -n 10
  for failure in "${failures[@]}"; do
    echo "gating: $test_name: FAIL: $failure"
  done
  echo "gating: $test_name: FAIL in $seconds s, log in $log"
  exit 1
fi

# Give the fewest closed cycles of any gate in this run
fewest=$(grep -E '^gating: .*, 0 misses$' "$log" | sed -E 's/.*: closed in ([0-9]+) of .*/\1/' | sort -n | head -n 1)
echo "gating: $test_name: PASS in $seconds s: BENCH PASS, $summaries gates without a miss, fewest closed cycles of a gate $fewest"
