#!/usr/bin/env bash
# usage: fourstate.sh [--rtl DIR] [--out DIR]
set -u
repo=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$repo/rtl
out=$repo/build/fourstate
time_limit=600

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$(cd "$2" 2>/dev/null && pwd) || { echo "FAIL fourstate: no RTL folder $2"; exit 1; }; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "FAIL fourstate: unknown argument $1"; exit 1 ;;
  esac
done

fail() {
  echo "FAIL fourstate: $*"
  exit 1
}

# TOOLS
command -v iverilog >/dev/null || fail "iverilog is not on PATH"
command -v vvp >/dev/null || fail "vvp is not on PATH"
mkdir -p "$out" || fail "cannot write $out"

# FILE LIST
# The RTL is read in the design's own order, packages first, from the chosen folder.
mapfile -t rtl < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + "/" + name.split("/", 1)[1])
' "$repo/designs/brc_top.json" "$rtl_dir") || fail "cannot read designs/brc_top.json"
[ ${#rtl[@]} -gt 0 ] || fail "empty file list in designs/brc_top.json"
for file in "${rtl[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# COMPILE
# Icarus warns once per loop about constant selects in always_comb sensitivity.
# Those lines say nothing about the result and are left out of the shown log.
iverilog -g2012 -s brc_fourstate_tb -o "$out/brc_fourstate_tb.vvp" \
  "${rtl[@]}" "$repo"/tb/models/fakeram_256x128.v "$repo"/tb/models/ICGx1_ASAP7_75t_L.v \
  "$repo"/tb/models/DLLx1_ASAP7_75t_L.v "$repo"/tb/models/AND2x2_ASAP7_75t_L.v \
  "$repo"/tb/brc_fourstate_tb.sv > "$out/compile.log" 2>&1
compiled=$?
if [ $compiled -ne 0 ]; then
  grep -v "sorry: constant selects" "$out/compile.log" | head -20
  fail "Icarus compile failed (exit $compiled), see $out/compile.log"
fi

# RUN
timeout $time_limit vvp -n "$out/brc_fourstate_tb.vvp" > "$out/simulation.log" 2>&1
ran=$?
[ $ran -eq 124 ] && fail "simulation time-out after $time_limit s"
grep "^fourstate:" "$out/simulation.log" | grep -v "^fourstate: read "
verdict=$(grep -E '^FOURSTATE (PASS|FAIL)' "$out/simulation.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $out/simulation.log (vvp exit $ran)"
[ $ran -eq 0 ] || fail "vvp exit $ran: ${verdict#FOURSTATE }"

case $verdict in
  "FOURSTATE PASS "*) echo "PASS fourstate: ${verdict#FOURSTATE PASS }" ;;
  *) fail "${verdict#FOURSTATE FAIL }" ;;
esac
