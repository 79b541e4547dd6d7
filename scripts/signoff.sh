#!/usr/bin/env bash
# Each step runs even after an earlier one failed; the last line is the tally.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

step layout make views THREADS="$threads"
step signoff signoff run signoff/cullera_pb.toml ${SIGNOFF_JOBS:+-j $SIGNOFF_JOBS} ${RECORD:+--record} --out build/signoff/cullera_pb
step check-floorplan make flow-ci THREADS="$threads"
step check-layout make check-layout THREADS="$threads"
step check-chains make check-chains THREADS="$threads"
step scan-sim make scan-sim THREADS="$threads"
step four-state make four-state THREADS="$threads"
step what-if make what-if THREADS="$threads"
step invariants make invariants

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
