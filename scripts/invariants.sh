#!/usr/bin/env bash
# The bench under the internal invariants, once for each run of design.json or of
# INVARIANT_RUNS (one plusarg line a run).
set -euo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/invariants}
mkdir -p "$work"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
runs=${INVARIANT_RUNS:-}
[ -n "$runs" ] || runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --Mdir "$work/obj" --top-module cullera_pb_invariants -o bench -Itb -Irtl -j 4 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  tb/models/*.sv "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" $rtl tb/pb_tb_pkg.sv tb/cullera_pb_tb.sv tb/cullera_pb_invariants.sv > "$work/build.log" 2>&1 \
  || { tail -n 30 "$work/build.log"; echo "invariants: build failed"; exit 1; }

failed=0
while read -r run; do
  name=$(echo "$run" | tr -c 'a-z0-9_\n' '_')
  # shellcheck disable=SC2086
  if "$work/obj/bench" $run +period_ns=1.0 > "$work/$name.log" 2>&1 && grep -q "^BENCH PASS" "$work/$name.log" \
     && ! grep -q "BENCH FAIL" "$work/$name.log"; then
    echo "pass $run"
  else
    echo "FAIL $run, see $work/$name.log"
    failed=$((failed + 1))
  fi
done <<< "$runs"
echo "invariants: $failed runs failed"
[ "$failed" -eq 0 ]
