#!/usr/bin/env bash
# CI steps, each counted; the last line is the tally.
set -u
cd "$(dirname "$0")/.."

mkdir -p build
results=build/ci_results
: > "$results"

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    echo "=== $name: passed"
    echo "$name passed" >> "$results"
  else
    echo "=== $name: FAILED"
    echo "$name FAILED" >> "$results"
  fi
}

# The flow and the sign-off function checks share no files, so they run side by side:
# about 24 minutes for the bench, coverage and mutant builds against 10 for the flow.
# CI places without timing-driven mode, 2.5 minutes against 25, since neither the
# constraint and layout checks nor the early sign-off depend on it.
(
  step flow make flow-ci THREADS="${THREADS:-8}" GPL_TIMING_DRIVEN=0
  step early make early GPL_TIMING_DRIVEN=0
) > build/ci_flow.log 2>&1 &
flow_job=$!

step signoff-function signoff run signoff/cullera_pb.toml --only "${SIGNOFF_CI_CHECKS:-lock,design,bench,mutants,coverage}" --out build/signoff/ci
step model-tests python3 -m pytest -q model/test_pb_model.py

wait "$flow_job"
cat build/ci_flow.log

passed=$(grep -c " passed$" "$results")
failed=$(grep -c " FAILED$" "$results")
if [ "$passed" -ne 4 ] && [ "$failed" -eq 0 ]; then
  echo "ci: $passed of 4 steps reported"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "failed steps: $(grep " FAILED$" "$results" | cut -d' ' -f1 | tr '\n' ' ')"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
