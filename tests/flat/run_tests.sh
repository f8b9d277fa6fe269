#!/usr/bin/env bash
# The flat timing check must fail on a missing partition parasitics file, on a
# clock that the layout cannot meet and on a clock reference that the top's
# sign-off did not record or that the flat netlist does not reproduce.
set -u
cd "$(dirname "$0")/../.."
top_run=build/signoff/brc_top-${BRC_CLK_PERIOD_PS:?}
work=${FLAT_TEST_OUT:-build/flat_test}
rm -rf "$work"
mkdir -p "$work/way/layout" "$work/way/parasitics"
misses=0

# The run must fail, and one of its FAIL lines must match the pattern.
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  if "$@" >"$work/$name.log" 2>&1; then
    echo "miss: $name passed"
    misses=$((misses + 1))
  elif ! grep 'FAIL' "$work/$name.log" | grep -q -e "$pattern"; then
    echo "miss: $name failed without '$pattern': $(grep -m1 'FAIL' "$work/$name.log")"
    misses=$((misses + 1))
  else
    echo "ok: $name fails: $(grep 'FAIL' "$work/$name.log" | grep -m1 -e "$pattern")"
  fi
}

# A partition run without its parasitics.
cp build/signoff/brc_way-$BRC_CLK_PERIOD_PS/layout/final.v "$work/way/layout/final.v" || exit 1
expect_fail no_partition_spef "FLAT_WAY_SPEF: .* is missing" \
  env FLAT_WAY_RUN="$work/way" FLAT_OUT="$work/no_spef" bash scripts/flat/run.sh

# The top's SDC with the core clock at 400 ps.
expect_fail fast_clock "setup wns -[0-9]" \
  env BRC_CLK_PERIOD_PS=400 FLAT_TOP_RUN="$top_run" FLAT_WAY_RUN="build/signoff/brc_way-$BRC_CLK_PERIOD_PS" \
  FLAT_OUT="$work/fast_clock" bash scripts/flat/run.sh

# A top run without its timing record.
mkdir -p "$work/top"
for folder in layout parasitics liberty; do
  ln -s "$(realpath "$top_run/$folder")" "$work/top/$folder" || exit 1
done
expect_fail no_reference "FLAT_TOP_RECORD: .* is missing" \
  env FLAT_TOP_RUN="$work/top" FLAT_OUT="$work/no_reference" bash scripts/flat/run.sh

# The top's clk reference recorded 20 ps later than it arrives.
for mode in func shift; do
  for kit in SS FF; do
    mkdir -p "$work/top/timing/$mode/$kit"
    awk -F'\t' -v OFS='\t' '$1 == "reference" && $2 == "clk" { $4 += 0.020 } $1 == "reference"' \
      "$top_run/timing/$mode/$kit/sta.tsv" >"$work/top/timing/$mode/$kit/sta.tsv"
    awk -F'\t' '$2 == "clk" { found = 1 } END { exit !found }' "$work/top/timing/$mode/$kit/sta.tsv" ||
      { echo "miss: no clk reference in $mode $kit"; exit 1; }
  done
done
expect_fail moved_reference "arrives more than 1 ps away" \
  env FLAT_TOP_RUN="$work/top" FLAT_OUT="$work/moved_reference" bash scripts/flat/run.sh

echo "$misses misses"
test "$misses" = 0
