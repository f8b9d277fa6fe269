#!/usr/bin/env bash
# CI entry: function checks, the partition's flow through placement, early sign-off and own checks.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.rc
passed=0
failed=0

# A step leaves its log, and its exit code and time in build/ci/NAME.rc. A step
# without that file did not end, and fails.
run() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"build/ci/$name.log" 2>&1
  echo "$? $((SECONDS - start))" >"build/ci/$name.rc"
}

verdict() {
  local name=$1
  local log=build/ci/$name.log
  local code=none
  local seconds=0
  if [ -f "build/ci/$name.rc" ]; then
    read -r code seconds <"build/ci/$name.rc"
  fi
  if [ "$code" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  elif [ "$code" = none ]; then
    failed=$((failed + 1))
    echo "FAIL $name, which did not end"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($seconds s), last lines of $log:"
    tail -n 30 "$log"
  fi
}

# TOOLS
for tool in signoff openroad yosys verilator iverilog python3; do
  command -v "$tool" >/dev/null || { echo "FAIL missing tool $tool"; echo "0 passed, 1 failed"; exit 1; }
done

# PARTITION FLOW, THEN ITS CHECKS AND TOP SYNTHESIS ON ITS ABSTRACT
(
  run way_place make way-place NUM_CORES=8
  run way_floorplan_check bash -c 'make floorplan-check LEVEL=brc_way ODB="$(make -s way-place-odb)"'
  run way_early bash -c 'signoff run signoff/brc_way.toml --early "$(make -s way-place-odb)" --out build/signoff/ci_way_early'
  run top_synth make top-synth NUM_CORES=8
  run top_early bash -c 'signoff run signoff/brc_top.toml --early "$(make -s top-synth-netlist)" --out build/signoff/ci_top_early'
) &
flow_pid=$!

# UNIT TESTS
# The rule and floorplan tests share the rule files of their cases, so they run in turn.
(
  run model_tests make test-model
  run rules_tests make test-rules
  run floorplan_check_tests make test-floorplan
  run link_tests make test-link
) &
unit_pid=$!

# FUNCTION CHECKS OF BOTH LEVELS
# Both levels run the whole bench for each of their mutants, so they run side by
# side. The flow asks for 8 threads but uses about two, and the unit tests up to
# 4, so 4 jobs for the partition and 6 for the top, which has about twice the
# work, fill the 15 cores.
run way_function signoff run signoff/brc_way.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci_way_function -j 4 &
way_pid=$!
run top_function signoff run signoff/brc_top.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci_top_function -j 6 &
top_pid=$!

# VERDICTS
wait "$unit_pid"
verdict model_tests
verdict rules_tests
verdict floorplan_check_tests
verdict link_tests
wait "$way_pid"
verdict way_function
wait "$top_pid"
verdict top_function
wait "$flow_pid"
verdict way_place
verdict way_floorplan_check
verdict way_early
verdict top_synth
verdict top_early

echo "$passed passed, $failed failed"
test "$failed" = 0
