#!/bin/bash
# usage: run_tests.sh TEST_DIR "OPENROAD_PYTHON_COMMAND" PLACED_WAY_ODB
test_dir=$1
run_python=$2
placed=$3
repo=$(cd "$(dirname "$0")/../.." && pwd)
misses=0

# run NAME ARGUMENTS...: runs the check, leaves its exit code in $status
run() {
  local name=$1
  shift
  $run_python "$repo/scripts/check_targets.py" "$@" > "$test_dir/$name.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL)' "$test_dir/$name.log" | sed "s/^/  $name: /"
}

check() {
  if eval "$2"; then
    echo "ok   $1"
  else
    echo "MISS $1"
    misses=$((misses + 1))
  fi
}

# ir_run FOLDER LEVEL STATUS VDD VSS: a signoff report with its ir check, drops in percent
ir_run() {
  mkdir -p "$1"
  cat > "$1/report.json" <<JSON
{"name": "$2", "verdict": "PARTIAL",
 "checks": {"ir": {"status": "$3", "notes": [],
  "items": [{"name": "drop/VDD", "status": "$3", "text": "$4 % (at most 1), 3.13 mV at u_cell (77.8, 46.2)"},
            {"name": "drop/VSS", "status": "$3", "text": "$5 % (at most 1), 3.49 mV at u_cell (92.7, 42.7)"}],
  "figures": {"ir_drop_pct": {"value": $5, "recorded": false, "scale": null}}}}}
JSON
}

[ -n "$test_dir" ] || { echo "usage: run_tests.sh TEST_DIR PYTHON_COMMAND PLACED_WAY_ODB"; exit 2; }
mkdir -p "$test_dir"

# PLACED PARTITION
run placed --odb "$placed" --utilisation-limit 60
check "placed way passes SLVT share and a 60% utilisation limit" \
  '[ $status -eq 0 ] && grep -q "^PASS SLVT share:" "$test_dir/placed.log" && grep -q "^PASS utilisation:" "$test_dir/placed.log"'
run placed_tight --odb "$placed" --utilisation-limit 50
check "placed way fails a 50% utilisation limit" '[ $status -ne 0 ] && grep -q "^FAIL utilisation:" "$test_dir/placed_tight.log"'

# BAD DATABASES
$run_python "$repo/tests/targets/make_bad.py" --odb "$placed" --out "$test_dir/bad" > "$test_dir/make_bad.log" 2>&1
made=$?
check "bad databases written" '[ $made -eq 0 ] && [ -f "$test_dir/bad/no_macros.odb" ]'
run slvt_heavy --odb "$test_dir/bad/slvt_heavy.odb"
check "slvt_heavy fails the SLVT share" '[ $status -ne 0 ] && grep -q "^FAIL SLVT share: 4[0-9]\." "$test_dir/slvt_heavy.log"'
run no_macros --odb "$test_dir/bad/no_macros.odb" --utilisation-limit 60
check "no_macros fails utilisation" '[ $status -ne 0 ] && grep -q "^FAIL utilisation:" "$test_dir/no_macros.log"'
run missing --odb "$test_dir/no_such.odb" --utilisation-limit 60
check "missing database fails" '[ $status -ne 0 ] && grep -q "^FAIL SLVT share:" "$test_dir/missing.log"'

# IR DROP
ir=$test_dir/ir
ir_run "$ir/way_good" brc_way pass 0.44786 0.49814
ir_run "$ir/top_good" brc_top pass 1.60 1.20
ir_run "$ir/way_over" brc_way fail 0.50 1.20
ir_run "$ir/top_near" brc_top pass 1.10 1.95
run ir_good --ir-way "$ir/way_good" --ir-top "$ir/top_good"
check "0.45% + 1.60% on VDD and 0.50% + 1.20% on VSS pass" \
  '[ $status -eq 0 ] && grep -q "^PASS IR drop sum VDD: 0.45% (brc_way) + 1.60% (brc_top) = 2.05%" "$test_dir/ir_good.log" \
   && grep -q "^PASS IR drop sum VSS: 0.50% (brc_way) + 1.20% (brc_top) = 1.70%" "$test_dir/ir_good.log"'
run ir_over --ir-way "$ir/way_over" --ir-top "$ir/top_near"
check "1.20% + 1.95% on VSS fails" '[ $status -ne 0 ] && grep -q "^FAIL IR drop sum VSS: 1.20% (brc_way) + 1.95% (brc_top) = 3.15%" "$test_dir/ir_over.log"'
run ir_level --ir-way "$ir/way_over" --ir-top "$ir/top_good"
check "a level over its own share fails though the sum is within 3%" \
  '[ $status -ne 0 ] && grep -q "^FAIL IR drop sum VSS: 1.20% (brc_way) + 1.20% (brc_top) = 2.40%.*the ir check of brc_way is fail" "$test_dir/ir_level.log"'
run ir_swapped --ir-way "$ir/top_good" --ir-top "$ir/way_good"
check "reports of the wrong level fail" '[ $status -ne 0 ] && grep -q "^FAIL IR drop sum: .*is a run of brc_top" "$test_dir/ir_swapped.log"'

# PERIOD VARIANTS: runs named LEVEL-PERIOD, one period for both levels
ir_run "$ir/way_952" brc_way-952 pass 0.44786 0.49814
ir_run "$ir/top_952" brc_top-952 pass 1.60 1.20
ir_run "$ir/top_832" brc_top-832 pass 1.60 1.20
run ir_variant --ir-way "$ir/way_952" --ir-top "$ir/top_952"
check "runs of the 952 ps variants at both levels pass" \
  '[ $status -eq 0 ] && grep -q "^PASS IR drop sum VDD: 0.45% (brc_way) + 1.60% (brc_top) = 2.05%" "$test_dir/ir_variant.log"'
run ir_variant_mixed --ir-way "$ir/way_952" --ir-top "$ir/top_832"
check "runs of two periods fail" \
  '[ $status -ne 0 ] && grep -q "^FAIL IR drop sum: the runs are of different variants: brc_way-952 and brc_top-832" "$test_dir/ir_variant_mixed.log"'
run ir_variant_swapped --ir-way "$ir/top_952" --ir-top "$ir/way_952"
check "a variant of the wrong level fails" \
  '[ $status -ne 0 ] && grep -q "^FAIL IR drop sum: .*is a run of brc_top-952, not brc_way" "$test_dir/ir_variant_swapped.log"'

# SHARES THAT ADD UP TO MORE THAN THE LIMIT
mkdir -p "$test_dir/limits_over" "$test_dir/limits_cut"
sed 's/^ir_drop_pct = .*/ir_drop_pct = 1.5/' "$repo/signoff/brc_way.limits.toml" > "$test_dir/limits_over/brc_way.limits.toml"
cp "$repo/signoff/brc_top.limits.toml" "$test_dir/limits_over/"
run budget_over --ir-way "$ir/way_good" --ir-top "$ir/top_good" --limits "$test_dir/limits_over"
check "shares of 1.5% and 2% fail the budget" \
  '[ $status -ne 0 ] && grep -q "^FAIL IR drop budget: shares 1.5% (brc_way) + 2% (brc_top) = 3.5%" "$test_dir/budget_over.log"'
grep -v '^ir_drop_pct' "$repo/signoff/brc_way.limits.toml" > "$test_dir/limits_cut/brc_way.limits.toml"
cp "$repo/signoff/brc_top.limits.toml" "$test_dir/limits_cut/"
run budget_cut --ir-way "$ir/way_good" --ir-top "$ir/top_good" --limits "$test_dir/limits_cut"
check "a limits file without ir_drop_pct fails" '[ $status -ne 0 ] && grep -q "^FAIL IR drop budget: cannot read" "$test_dir/budget_cut.log"'

# REPORTS THAT CANNOT BE READ
mkdir -p "$ir/no_ir" "$ir/no_nets" "$ir/garbled" "$ir/odd_item" "$ir/odd_text" "$ir/one_net"
echo '{"name": "brc_top", "checks": {"slack": {"status": "pass", "items": []}}}' > "$ir/no_ir/report.json"
echo '{"name": "brc_top", "checks": {"ir": {"status": "pass", "items": []}}}' > "$ir/no_nets/report.json"
echo 'ir_drop_pct = 1.2' > "$ir/garbled/report.json"
ir_run "$ir/odd_item" brc_top pass 1.0 1.0
sed -i 's|drop/VSS|worst/VSS|' "$ir/odd_item/report.json"
ir_run "$ir/odd_text" brc_top pass 1.0 1.0
sed -i 's|"1.0 % (at most 1), 3.49|"about 1 % (at most 1), 3.49|' "$ir/odd_text/report.json"
ir_run "$ir/one_net" brc_top pass 1.0 1.0
sed -i 's|drop/VSS|drop/VDDA|' "$ir/one_net/report.json"
for case in no_ir:"has no ir check" no_nets:"gives no supply net" garbled:"cannot read" odd_item:"unread ir item" \
            odd_text:"unread text of drop/VSS" one_net:"supply nets differ" missing_run:"no signoff run at"; do
  name=${case%%:*}
  text=${case#*:}
  run "ir_$name" --ir-way "$ir/way_good" --ir-top "$ir/$name"
  check "ir_$name fails" '[ $status -ne 0 ] && grep -q "^FAIL IR drop sum.*$text" "$test_dir/ir_$name.log"'
done
run ir_one_level --ir-way "$ir/way_good"
check "a missing level fails" '[ $status -ne 0 ] && grep -q "^FAIL IR drop sum: no signoff run of brc_top" "$test_dir/ir_one_level.log"'

echo "test-targets: $misses misses"
[ $misses -eq 0 ]
