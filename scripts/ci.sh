#!/bin/bash
# Checks run on every landing: lock, design, bench and mutants at the top; bench of the partition
# where it stands; the partition's flow through global placement with its floorplan check; early
# constraint checks of both levels.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "ok: $name"
    passed=$((passed + 1))
  else
    echo "FAILED: $name (last lines of build/ci/$name.log)"
    tail -n 30 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# PHYSICAL FLOW IN THE BACKGROUND
( make bg-place top-synth THREADS=4 > build/ci/flow.log 2>&1; echo $? > build/ci/flow.rc ) &
flow_pid=$!

# FUNCTION
step lock signoff lock
step top_function signoff run signoff/squilla_wbx.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci_top_function
step bank_group_function signoff run signoff/wbx_bank_group.toml --only lock,design,bench -j 4 --out build/signoff/ci_bank_group_function

# FLOW RESULTS
wait $flow_pid
step flow test "$(cat build/ci/flow.rc)" -eq 0
if [ "$(cat build/ci/flow.rc)" -ne 0 ]; then
  tail -n 40 build/ci/flow.log
fi
step floorplan_check make bg-check
step bank_group_early signoff run signoff/wbx_bank_group.toml --early build/bank_group/3_place.odb -j 4
step top_early signoff run signoff/squilla_wbx.toml --early build/top/synth.v -j 4

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
