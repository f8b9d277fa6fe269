#!/bin/bash
# usage: run_tests.sh TEST_DIR TRUNK_ODB
# TRUNK_ODB is a global route database with the trunks as fixed wiring, such
# as the route stage's 5_1_grt.odb.
test_dir=$1
source_odb=$2
repo=$(cd "$(dirname "$0")/../.." && pwd)
misses=0

check() {
  if eval "$2"; then
    echo "ok   $1"
  else
    echo "MISS $1"
    misses=$((misses + 1))
  fi
}

# order NAME ODB: runs the ordering step on a copy of ODB, leaves its exit code in $status
order() {
  mkdir -p "$test_dir/$1"
  cp "$2" "$test_dir/$1/5_2_route.odb"
  RESULTS_DIR="$test_dir/$1" openroad -no_splash -exit -python "$repo/flow/common/clock_trunk_order.py" \
    > "$test_dir/$1.log" 2>&1
  status=$?
  grep '^clock_trunk_order' "$test_dir/$1.log" | head -3 | sed "s/^/  $1: /"
}

# bad EDIT: a copy of the input with one fault, in $test_dir/EDIT.odb
bad() {
  openroad -no_splash -exit -python "$repo/tests/clock_trunks/make_bad.py" --odb "$source_odb" \
    --out "$test_dir/$1.odb" --edit "$1" > "$test_dir/$1_edit.log" 2>&1
  check "$1: the fault is in the copy" "grep -q '^make_bad: wrote' '$test_dir/$1_edit.log'"
}

[ $# -eq 2 ] || { echo "usage: run_tests.sh TEST_DIR TRUNK_ODB"; exit 2; }
[ -f "$source_odb" ] || { echo "MISS no database $source_odb"; exit 1; }
mkdir -p "$test_dir"

# THE DATABASE AS IT STANDS
order good "$source_odb"
check "good: every trunk pin is reached" "[ $status -eq 0 ] && grep -q 'trunk wires ordered' '$test_dir/good.log'"

# THE ROUTER'S PATCHES
# Ordering drops patches, and the step writes them back: the ordered trunk
# nets hold as many as the fixed wiring did, and the input holds some.
patches() {
  openroad -no_splash -exit -python "$repo/tests/clock_trunks/count_patches.py" --odb "$1" --nets "$test_dir/trunk_nets.txt" \
    2>/dev/null | sed -n 's/^count_patches: \([0-9]*\) patches.*/\1/p'
}
openroad -no_splash -exit -python "$repo/tests/clock_trunks/make_bad.py" --odb "$source_odb" \
  --out "$test_dir/trunk_nets.txt" --edit list_fixed > "$test_dir/list_fixed.log" 2>&1
before=$(patches "$source_odb")
after=$(patches "$test_dir/good/5_2_route.odb")
echo "  patches: ${before:-none} in the fixed wiring, ${after:-none} after ordering"
check "good: the fixed wiring holds patches" "[ -n '$before' ] && [ '$before' -gt 0 ]"
check "good: ordering keeps every patch" "[ -n '$after' ] && [ '$after' = '$before' ]"

# A PIN THAT THE WIRE DOES NOT REACH
bad far_pin
order far_pin "$test_dir/far_pin.odb"
check "far_pin: the step fails" "[ $status -ne 0 ] && grep -q 'pins not reached' '$test_dir/far_pin.log'"

# NO FIXED WIRING
bad no_fixed
order no_fixed "$test_dir/no_fixed.odb"
check "no_fixed: the step fails" "[ $status -ne 0 ] && grep -q 'no fixed wiring' '$test_dir/no_fixed.log'"

echo "clock trunk order tests: $misses misses"
[ $misses -eq 0 ]
