#!/bin/bash
# usage: scripts/random_start.sh BENCH_BINARY OUT_DIR [SEEDS]
# Every bench test from random register values, one run for each seed, three at a time. The seed also draws
# the bench's traffic and its ring clock period, start and jitter.
set -o pipefail
bench=$1
out=$2
seeds=${3:-24}
if [ ! -x "$bench" ]; then
  echo "FAIL no bench binary at $bench"
  exit 1
fi
tests=$(python3 -c 'import json; print(" ".join(a.split()[0].split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"] if a.startswith("+test=")))')
if [ -z "$tests" ]; then
  echo "FAIL no tests in design.json"
  exit 1
fi
mkdir -p "$out"
rm -f "$out"/*.log

for seed in $(seq 1 "$seeds"); do
  for test in $tests; do
    echo "$seed $test"
  done
done | xargs -P 3 -n 2 sh -c '
  timeout 300 "$0" +verilator+rand+reset+2 +verilator+seed+$1 +seed=$1 +test=$2 +period_ns=1 > "'"$out"'/seed$1.$2.log" 2>&1
  echo "exit $?" >> "'"$out"'/seed$1.$2.log"' "$bench"

failed=0
runs=0
for log in "$out"/*.log; do
  runs=$((runs + 1))
  if ! grep -q '^exit 0$' "$log" || grep -q 'BENCH FAIL\|Assertion failed\|%Error' "$log"; then
    echo "FAIL $(basename "$log" .log): $(grep -m1 'BENCH FAIL\|Assertion failed\|%Error\|^exit' "$log")"
    failed=$((failed + 1))
  fi
done
expected=$((seeds * $(echo $tests | wc -w)))
if [ "$runs" -ne "$expected" ]; then
  echo "FAIL $runs runs of $expected"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "random start FAIL: $failed of $runs runs"
  exit 1
fi
echo "random start PASS: $runs runs, $seeds seeds"
