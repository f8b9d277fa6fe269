#!/usr/bin/env bash
# Rebuilds both levels to GDS and runs sign-off and the project's own checks.
set -u
cd "$(dirname "$0")/.."
: "${BRC_CLK_PERIOD_PS:?the core period comes from flow/period.mk through make}"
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
# Each run writes its figures to runs/signoff.csv, against which sign-off's
# record item holds the documents.
signoff_level() {
  local level=$1 jobs=$2
  signoff run "signoff/$level.toml" -D period="$BRC_CLK_PERIOD_PS" --record -j "$jobs" | tee "build/signoff_all/$level.verdict"
  grep -q "^SIGNOFF PASS" "build/signoff_all/$level.verdict"
}

# PARTITION
step way_build make way-views NUM_CORES="$way_threads"

# The partition's checks run beside the top's build, with the cores that the
# top's 12 threads leave. Their counts come back through a file.
way_checks() {
  passed=0
  failed=0
  failures=()
  step way_signoff signoff_level brc_way 3
  step way_rules make rules-count LEVEL=brc_way ODB=build/brc_way/results/asap7/brc_way/eco/6_final.odb
  step way_scan make scan-shift-way
  step way_targets make check-targets-way
  step way_scan_exceptions make check-scan-exceptions-way
  echo "$passed $failed ${failures[*]}" >build/signoff_all/way_checks.counts
}
rm -f build/signoff_all/way_checks.counts
way_checks >build/signoff_all/way_checks.out 2>&1 &
way_pid=$!

# TOP
step top_build make top-views NUM_CORES="$top_threads"
wait "$way_pid"
cat build/signoff_all/way_checks.out
if [ -f build/signoff_all/way_checks.counts ]; then
  read -r way_passed way_failed way_failures <build/signoff_all/way_checks.counts
  passed=$((passed + way_passed))
  failed=$((failed + way_failed))
  if [ -n "$way_failures" ]; then
    failures+=($way_failures)
  fi
else
  failed=$((failed + 1))
  failures+=("way_checks")
  echo "FAIL way_checks: no counts came back"
fi
step top_signoff signoff_level brc_top 11
step top_rules make rules-count LEVEL=brc_top ODB=build/brc_top/results/asap7/brc_top/eco/6_final.odb
step top_scan make scan-shift-top
step top_targets make check-targets-top
step top_scan_exceptions make check-scan-exceptions-top
step flat_timing make flat-timing
step fourstate make fourstate

echo "$passed passed, $failed failed${failures[*]:+: ${failures[*]}}"
test "$failed" = 0
