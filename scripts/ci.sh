#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

report() {
  local name=$1
  local status=$2
  if [ "$status" = 0 ]; then
    echo "ok: $name"
    passed=$((passed + 1))
  else
    echo "FAILED: $name (last lines of build/ci/$name.log)"
    tail -n 30 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name"
  "$@" > "build/ci/$name.log" 2>&1
  report "$name" $?
}

# A background step leaves its exit status beside its log, and is judged by collect after a wait.
background() {
  local name=$1
  shift
  echo "=== $name (in the background)"
  rm -f "build/ci/$name.rc"
  ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.rc" ) &
}

collect() {
  local name=$1
  report "$name" "$(cat "build/ci/$name.rc" 2>/dev/null || echo missing)"
}

# LOCK AND SOURCES
step lock signoff lock
step sources make sources

# FLOW AND PARTITION BENCH IN THE BACKGROUND
background flow make bg-place top-synth THREADS=4
background bank_group_function signoff run signoff/wbx_bank_group.toml --only lock,design,bench -j 4 --out build/signoff/ci_bank_group_function

# TOP FUNCTION
step top_function signoff run signoff/squilla_wbx.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top_function

# FOUR-STATE SIMULATION
step four_state make four-state

# BOUND ASSERTIONS
step assertions make assertions

wait
collect bank_group_function
collect flow

# FLOW RESULTS
step floorplan_check make bg-check
background bank_group_early signoff run signoff/wbx_bank_group.toml --early build/bank_group/3_place.odb -j 4 --out build/signoff/ci_bank_group_early
background top_early signoff run signoff/squilla_wbx.toml --early build/top/synth.v -j 4 --out build/signoff/ci_top_early
background link_waits make link-waits

wait
collect bank_group_early
collect top_early
collect link_waits

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
