#!/usr/bin/env bash
# Rebuilds both levels to GDS and runs sign-off and the project's own checks.
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
# The flows repeat exactly only at their own thread counts.
way_threads=8
top_threads=12
mkdir -p build/signoff_all
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/signoff_all/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 20 "$log"
  fi
}

# Only SIGNOFF PASS counts. OPEN leaves failures that signoff/pending lists.
signoff_level() {
  local level=$1
  signoff run "signoff/$level.toml" -j "$threads" | tee "build/signoff_all/$level.verdict"
  grep -q "^SIGNOFF PASS" "build/signoff_all/$level.verdict"
}

# PARTITION
step way_build make way-views NUM_CORES="$way_threads"
step way_signoff signoff_level brc_way
step way_rules make rules-count LEVEL=brc_way ODB=build/brc_way/results/asap7/brc_way/eco/6_final.odb
step way_scan make scan-shift-way
step way_targets make check-targets-way

# TOP
step top_build make top-views NUM_CORES="$top_threads"
step top_signoff signoff_level brc_top
step top_rules make rules-count LEVEL=brc_top ODB=build/brc_top/results/asap7/brc_top/eco/6_final.odb
step top_scan make scan-shift-top
step top_targets make check-targets-top
step flat_timing make flat-timing
step fourstate make fourstate

echo "$passed passed, $failed failed${failures[*]:+: ${failures[*]}}"
test "$failed" = 0
