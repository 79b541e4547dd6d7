#!/usr/bin/env bash
# Each step runs even after an earlier one failed; the last line is the tally. The sign-off
# command, which takes longest, runs beside the own checks once the GDS is there, first on
# the closed database and then on the ECO database.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

tally() {
  local name=$1 status=$2 start=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  "$@"
  tally "$name" $? "$start"
}

step layout make final THREADS="$threads"

# sign-off command, in the background
mkdir -p build
signoff_log=build/signoff_run.log
echo "=== signoff: running, log in $signoff_log"
signoff_start=$SECONDS
signoff run signoff/cullera_pb.toml ${SIGNOFF_JOBS:+-j $SIGNOFF_JOBS} ${RECORD:+--record} \
  --out build/signoff/cullera_pb > "$signoff_log" 2>&1 &
signoff_pid=$!

step closed-views make closed-views THREADS="$threads"
step check-floorplan make flow-ci THREADS="$threads"
step check-layout make check-layout THREADS="$threads"
step check-chains make check-chains THREADS="$threads"
step scan-sim make scan-sim THREADS="$threads"
step four-state make four-state THREADS="$threads"
step what-if make what-if THREADS="$threads"
step invariants make invariants

wait "$signoff_pid"
tally signoff $? "$signoff_start"
tail -n 40 "$signoff_log"

# The kit-update ECO on the closed database, then its own sign-off beside its checks. It
# starts after the closed database's sign-off, since its detailed route needs most of the
# memory.
step eco make eco THREADS="$threads"
eco_log=build/signoff_eco_run.log
echo "=== signoff-eco: running, log in $eco_log"
eco_start=$SECONDS
signoff run signoff/cullera_pb_eco.toml ${SIGNOFF_JOBS:+-j $SIGNOFF_JOBS} \
  --out build/signoff/cullera_pb_eco > "$eco_log" 2>&1 &
eco_pid=$!
step eco-share make eco-share
step eco-banned make eco-banned
step eco-what-if make eco-what-if THREADS="$threads"
step eco-layout make eco-layout
step eco-chains make eco-chains
step eco-scan-sim make eco-scan-sim
step eco-four-state make eco-four-state
wait "$eco_pid"
tally signoff-eco $? "$eco_start"
tail -n 40 "$eco_log"

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
