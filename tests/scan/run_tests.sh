#!/bin/bash
# usage: run_tests.sh TEST_DIR WAY_NETLIST_OR_ODB WAY_CHAINS THREADS TOP_NETLIST TOP_CHAINS
test_dir=$1
source=$2
chains=$3
threads=$4
top_netlist=$5
top_chains=$6
repo=$(cd "$(dirname "$0")/../.." && pwd)
misses=0

# run NAME ARGS...: runs the check, leaves its exit code in $status
run() {
  local name=$1
  shift
  python3 "$repo/scripts/scan_shift.py" --out "$test_dir/$name" --threads "$threads" "$@" > "$test_dir/$name.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL)' "$test_dir/$name.log" | grep -Ev '^PASS .* (chain [0-9]+|timing [a-z_]+):' |
    sed "s/^/  $name: /"
}

check() {
  if eval "$2"; then
    echo "ok   $1"
  else
    echo "MISS $1"
    misses=$((misses + 1))
  fi
}

[ $# -eq 6 ] || { echo "usage: run_tests.sh TEST_DIR WAY_NETLIST_OR_ODB WAY_CHAINS THREADS TOP_NETLIST TOP_CHAINS"; exit 2; }
mkdir -p "$test_dir"

# NETLIST AS IT STANDS
case $source in
  *.odb) run good --level brc_way --odb "$source" --chains "$chains"; netlist=$test_dir/good/brc_way.v ;;
  *)     run good --level brc_way --netlist "$source" --chains "$chains"; netlist=$source ;;
esac
check "netlist passes" '[ $status -eq 0 ] && [ $(grep -c "^PASS scan_shift brc_way chain" "$test_dir/good.log") -eq 8 ] &&
  [ $(grep -c "^PASS scan_shift brc_way timing" "$test_dir/good.log") -eq 6 ]'

# TWO STAGES SWAPPED
# Stage 100 of chain 2 takes the SI net of stage 250 and the reverse, so
# stages 100 to 249 close into a loop and the chain loses 150 stages.
python3 "$repo/tests/scan/make_bad.py" --netlist "$netlist" --chains "$chains" \
  --out "$test_dir/swapped.v" --swap 2 100 250 > "$test_dir/swapped_edit.log" 2>&1
check "SI nets of chain 2 stages 100 and 250 swapped in the copy" \
  '[ $(diff "$netlist" "$test_dir/swapped.v" | grep -c "^<") -eq 2 ]'
run swapped --level brc_way --netlist "$test_dir/swapped.v" --chains "$chains"
check "swapped netlist fails on chain 2 alone" \
  '[ $status -ne 0 ] && grep -q "^FAIL scan_shift brc_way chain 2: .*follows scan_in\[2\] after 229 stages" "$test_dir/swapped.log" &&
   [ $(grep -c "^PASS scan_shift brc_way chain" "$test_dir/swapped.log") -eq 7 ]'

# ONE STAGE CUT OFF
python3 "$repo/tests/scan/make_bad.py" --netlist "$netlist" --chains "$chains" \
  --out "$test_dir/cut.v" --cut 5 40 > "$test_dir/cut_edit.log" 2>&1
check "SI of chain 5 stage 40 left open in the copy" \
  '[ $(diff "$netlist" "$test_dir/cut.v" | grep -c "^<") -eq 1 ] && grep -q "\.SI()" "$test_dir/cut.v"'
run cut --level brc_way --netlist "$test_dir/cut.v" --chains "$chains"
check "cut netlist fails on chain 5 alone" \
  '[ $status -ne 0 ] && grep -q "^FAIL scan_shift brc_way chain 5: .*follows no scan input" "$test_dir/cut.log" &&
   [ $(grep -c "^PASS scan_shift brc_way chain" "$test_dir/cut.log") -eq 7 ]'

# TESTER TIMING FAULTS
# Each run moves one tester change or strobe out of its window. The zero-delay
# netlist still shifts correctly, so that one timing check alone must fail.
faults=(
  "late_scan_en scan_en setup needs 9520 ps"
  "early_scan_en scan_en hold needs 50 ps"
  "late_test_mode test_mode setup needs 9520 ps"
  "early_test_mode test_mode hold needs 50 ps"
  "late_rst_n rst_n setup needs 9520 ps"
  "late_scan_in core_scan_in setup needs 9520 ps"
  "early_scan_in core_scan_in hold needs 50 ps"
  "early_strobe core_scan_out needs 9520 ps"
  "fast_shift_clock shift_period needs 9520 ps"
)
for entry in "${faults[@]}"; do
  read -r fault group window <<< "$entry"
  run "$fault" --level brc_way --netlist "$netlist" --chains "$chains" --tester-fault "$fault"
  check "$fault fails on $group alone, $window" \
    '[ $status -ne 0 ] && grep -q "^FAIL scan_shift brc_way timing $group: 1 of [0-9]* [a-z]* violate" "$test_dir/$fault.log" &&
     [ $(grep -c "^  .*, $window$" "$test_dir/$fault.log") -eq 1 ] &&
     [ $(grep -c "^PASS scan_shift brc_way timing" "$test_dir/$fault.log") -eq 5 ] &&
     [ $(grep -c "^PASS scan_shift brc_way chain" "$test_dir/$fault.log") -eq 8 ]'
done

run steady_controls --level brc_way --netlist "$netlist" --chains "$chains" --tester-fault steady_controls
check "controls held from time 0 leave scan_en, test_mode and rst_n unchecked and fail" \
  '[ $status -ne 0 ] &&
   [ $(grep -c "^FAIL scan_shift brc_way timing [a-z_]*: no changes checked" "$test_dir/steady_controls.log") -eq 3 ] &&
   [ $(grep -c "^PASS scan_shift brc_way timing core_scan_" "$test_dir/steady_controls.log") -eq 2 ] &&
   [ $(grep -c "^PASS scan_shift brc_way chain" "$test_dir/steady_controls.log") -eq 8 ]'

# APB CHAIN FAULTS
# Only the top has a chain on pclk. One run moves a scan_in[8] change and a
# scan_out[8] strobe out of the 6 ns pclk window.
run apb_faults --level brc_top --netlist "$top_netlist" --chains "$top_chains" \
  --partition-netlist "$netlist" --partition-chains "$chains" --tester-fault late_apb_scan_in --tester-fault early_apb_strobe
check "late scan_in[8] and early scan_out[8] strobe fail on apb_scan_in and apb_scan_out alone" \
  '[ $status -ne 0 ] &&
   grep -q "^FAIL scan_shift brc_top timing apb_scan_in: 1 of [0-9]* changes violate" "$test_dir/apb_faults.log" &&
   grep -q "^FAIL scan_shift brc_top timing apb_scan_out: 1 of [0-9]* strobes violate" "$test_dir/apb_faults.log" &&
   [ $(grep -c "^  scan_in\[8\] .*, setup needs 6000 ps$" "$test_dir/apb_faults.log") -eq 1 ] &&
   [ $(grep -c "^  scan_out\[8\] .*, needs 6000 ps$" "$test_dir/apb_faults.log") -eq 1 ] &&
   [ $(grep -c "^PASS scan_shift brc_top timing" "$test_dir/apb_faults.log") -eq 6 ] &&
   [ $(grep -c "^PASS scan_shift brc_top chain" "$test_dir/apb_faults.log") -eq 9 ]'

# CHECKS THAT CANNOT RUN
grep -v '^7 377 ' "$chains" > "$test_dir/short_chains.txt"
run short_list --level brc_way --netlist "$netlist" --chains "$test_dir/short_chains.txt"
check "chain list that lacks a stage fails" \
  '[ $status -ne 0 ] && grep -q "^FAIL scan_shift brc_way: .*chain 7 is declared with 378 stages and lists 377" "$test_dir/short_list.log"'

run no_top --level brc_top --netlist "$test_dir/missing/6_final.v" --chains "$test_dir/missing/scan_chains.txt" \
  --partition-netlist "$netlist" --partition-chains "$chains"
check "top without a netlist fails" \
  '[ $status -ne 0 ] && grep -q "^FAIL scan_shift brc_top: no netlist .*6_final.v" "$test_dir/no_top.log"'

mkdir -p "$test_dir/bin"
ln -sf "$(command -v yosys)" "$test_dir/bin/yosys"
python=$(python3 -c 'import sys; print(sys.executable)')
PATH=$test_dir/bin "$python" "$repo/scripts/scan_shift.py" --level brc_way --netlist "$netlist" --chains "$chains" \
  --out "$test_dir/no_tool" > "$test_dir/no_tool.log" 2>&1
status=$?
check "missing verilator fails" \
  '[ $status -ne 0 ] && grep -q "^FAIL scan_shift brc_way: verilator is not on PATH" "$test_dir/no_tool.log"'

echo "test-scan: $misses misses"
[ $misses -eq 0 ]
