#!/bin/bash
# usage: run_tests.sh TEST_DIR [RTL_DIR]
test_dir=$1
repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${2:-$repo/rtl}
cases=(flush_after_response flush_at_timeout held_response withdrawn_response)
run_limit=60
misses=0

# verilate NAME RTL_DIR: writes the bench's C++ on that RTL in TEST_DIR/NAME/obj
verilate() {
  local files
  mkdir -p "$test_dir/$1"
  rm -rf "$test_dir/$1/obj" "$test_dir/$1/build.rc"
  mapfile -t files < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + "/" + name.split("/", 1)[1])
' "$repo/designs/brc_top.json" "$2")
  if [ ${#files[@]} -eq 0 ]; then
    echo "no RTL file list in designs/brc_top.json" > "$test_dir/$1/build.log"
    echo 1 > "$test_dir/$1/build.rc"
    return
  fi
  nice verilator --cc --exe --main --timing --output-groups 0 --top-module brc_link_tb --timescale 1ns/1ps \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -I"$2" \
    --Mdir "$test_dir/$1/obj" -o brc_link_tb \
    "${files[@]}" "$repo"/tb/models/fakeram_256x128.v "$repo"/tb/models/ICGx1_ASAP7_75t_L.v \
    "$repo"/tb/models/DLLx1_ASAP7_75t_L.v "$repo"/tb/models/AND2x2_ASAP7_75t_L.v \
    "$repo/tests/link/brc_link_tb.sv" > "$test_dir/$1/build.log" 2>&1
  [ $? -eq 0 ] || echo 1 > "$test_dir/$1/build.rc"
}

# take_over NAME: gives NAME the objects of the RTL's build, so that make
# compiles only the files whose text differs from it. Every file of the copy is
# dated now, and those equal to the RTL build's then take its dates.
take_over() {
  local from=$test_dir/good/obj
  local to=$test_dir/$1/obj
  local file name
  built good && [ -d "$to" ] || return 0
  touch "$to"/*
  for file in "$from"/*; do
    name=${file##*/}
    case $name in
      *.o|*.d|*.gch) cp -p "$file" "$to/" ;;
      *.a|brc_link_tb) ;;
      *) cmp -s "$file" "$to/$name" && touch -r "$file" "$to/$name" ;;
    esac
  done
}

# compile NAME JOBS: compiles the written C++, and leaves the exit code in TEST_DIR/NAME/build.rc
compile() {
  [ -f "$test_dir/$1/build.rc" ] && return
  nice make -C "$test_dir/$1/obj" -f Vbrc_link_tb.mk -j "$2" >> "$test_dir/$1/build.log" 2>&1
  echo $? > "$test_dir/$1/build.rc"
}

built() {
  [ "$(cat "$test_dir/$1/build.rc" 2>/dev/null)" = 0 ] && [ -x "$test_dir/$1/obj/brc_link_tb" ]
}

# run NAME LOG CASE [ARGS]: runs one case of a built bench into TEST_DIR/NAME/LOG.log,
# leaves its exit code in $status
run() {
  local log=$test_dir/$1/$2.log
  if ! built "$1"; then
    echo "FAIL $3: no bench was built on $1" > "$log"
    status=1
  else
    timeout $run_limit nice "$test_dir/$1/obj/brc_link_tb" +verilator+seed+1 +case="$3" "${@:4}" > "$log" 2>&1
    status=$?
    [ $status -eq 124 ] && echo "FAIL $3: run time-out after $run_limit s" >> "$log"
  fi
  grep -E '^(PASS|FAIL)' "$log" | sed "s/^/  $1: /"
}

passes() {
  [ $status -eq 0 ] && grep -q "^PASS $1 " "$2" && ! grep -q "^FAIL" "$2"
}

fails_with() {
  [ $status -ne 0 ] && grep -qF "FAIL $1: $2" "$3"
}

# check DESCRIPTION COMMAND...
check() {
  if "${@:2}"; then
    echo "ok   $1"
  else
    echo "MISS $1"
    misses=$((misses + 1))
  fi
}

# copy NAME: a fresh copy of the RTL in TEST_DIR/NAME_rtl
copy() {
  rm -rf "$test_dir/$1_rtl"
  cp -r "$rtl_dir" "$test_dir/$1_rtl"
}

changed_lines() {
  diff "$rtl_dir/$2" "$test_dir/$1_rtl/$2" | grep -c "^<"
}

[ -n "$test_dir" ] || { echo "usage: run_tests.sh TEST_DIR [RTL_DIR]"; exit 2; }
mkdir -p "$test_dir"
start=$SECONDS

# FLUSH THAT USES UP A TAG
# The copy lets the flush cycle issue and pass over a tag again, and stops only
# the request from being presented then. The last edit is kept to the block
# of request_valid, as the other registers load on the same condition.
copy flush_tag
sed -i -e 's/(state == R_ISSUE) & ~flush & /(state == R_ISSUE) \& /' \
  -e 's/state == R_ISSUE && !flush && held\[next_tag\]/state == R_ISSUE \&\& held[next_tag]/' \
  -e '/end else if (accept) begin/,/end else if (flush && request_valid) begin/ s/end else if (issue) begin/end else if (issue \&\& !flush) begin/' \
  "$test_dir/flush_tag_rtl/brc_miss_resolver.sv"
check "flush mend undone in three lines of the copy" \
  test "$(changed_lines flush_tag brc_miss_resolver.sv)" = 3

# RESPONSE TAKEN WITHOUT READY
# The copy ties the registered ready high, so that every edge that sees
# ft_rsp_valid takes a response, whatever ft_rsp_ready was.
copy response_ready
sed -i "s/^\( *response_ready <= \)ft_rsp_ready;/\11'b1;/" "$test_dir/response_ready_rtl/brc_miss_resolver.sv"
check "ready mend undone in one line of the copy" \
  test "$(changed_lines response_ready brc_miss_resolver.sv)" = 1

# BUILDS
# The copies differ from the RTL in one module, which Verilator folds into the
# bench's own files, so each copy compiles only those and takes over the rest
# from the RTL's build.
verilate good "$rtl_dir" &
verilate flush_tag "$test_dir/flush_tag_rtl" &
verilate response_ready "$test_dir/response_ready_rtl" &
wait
compile good 3
for name in flush_tag response_ready; do
  take_over "$name"
  compile "$name" 1 &
done
wait
for name in good flush_tag response_ready; do
  built "$name" || tail -20 "$test_dir/$name/build.log"
  check "bench builds on $name" built "$name"
done

# RTL AS IT STANDS
for name in "${cases[@]}"; do
  run good "$name" "$name"
  check "$name passes on the RTL" passes "$name" "$test_dir/good/$name.log"
done

# EACH MEND UNDONE
run flush_tag flush_after_response flush_after_response
check "flush_after_response fails on tag 2" \
  fails_with flush_after_response "K2's first request carries tag 2, expected 1" \
  "$test_dir/flush_tag/flush_after_response.log"
run flush_tag flush_at_timeout flush_at_timeout
check "flush_at_timeout fails on tag 2" \
  fails_with flush_at_timeout "K2's first request carries tag 2, expected 1" "$test_dir/flush_tag/flush_at_timeout.log"
run response_ready held_response held_response
check "held_response fails on FT_UNEXP 2" \
  fails_with held_response "FT_UNEXP reads 2, expected 1" "$test_dir/response_ready/held_response.log"
run response_ready withdrawn_response withdrawn_response
check "withdrawn_response fails on FT_UNEXP 1" \
  fails_with withdrawn_response "FT_UNEXP after the withdrawn answer reads 1, expected 0" \
  "$test_dir/response_ready/withdrawn_response.log"

# RUNS THAT DO NOT REACH THEIR CHECKS
run good short_run flush_at_timeout +cycle_limit=300
check "a run cut short fails on its time-out" \
  fails_with flush_at_timeout "time-out after 300 cycles" "$test_dir/good/short_run.log"
run good no_such_case no_such_case
check "an unknown case fails" fails_with no_such_case "unknown case" "$test_dir/good/no_such_case.log"

echo "test-link: $misses misses in $((SECONDS - start)) s"
[ $misses -eq 0 ]
