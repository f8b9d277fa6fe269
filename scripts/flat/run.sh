#!/usr/bin/env bash
# Flat timing of brc_top with every partition, per mode and corner, from the
# netlists and parasitics that each level's sign-off run extracted.
set -u
cd "$(dirname "$0")/../.."
top_run=${FLAT_TOP_RUN:-build/signoff/brc_top-${BRC_CLK_PERIOD_PS:?}}
way_run=${FLAT_WAY_RUN:-build/signoff/brc_way-${BRC_CLK_PERIOD_PS:?}}
out=${FLAT_OUT:-build/flat}
libs_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"

command -v sta >/dev/null || { echo "flat_timing: FAIL sta is not on PATH"; exit 1; }

# The four sessions run side by side, one thread each.
run_one() {
  local mode=$1 corner=$2 kit=$3 libs=$4
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT=$out/flat_${mode}_${corner}.rpt FLAT_LIBS="$libs" \
    FLAT_TOP_NETLIST=$top_run/layout/final.v FLAT_TOP_SPEF=$top_run/parasitics/$kit.spef \
    FLAT_WAY_NETLIST=$way_run/layout/final.v FLAT_WAY_SPEF=$way_run/parasitics/$kit.spef \
    FLAT_SDC=${FLAT_SDC_DIR:-constraints}/brc_top.$mode.sdc \
    FLAT_TOP_RECORD=$top_run/timing/$mode/$kit/sta.tsv \
    sta -no_splash -threads 1 -exit scripts/flat/flat_timing.tcl >"$out/flat_${mode}_${corner}.log" 2>&1
}

pids=()
names=()
for corner in slow fast; do
  case $corner in
    slow) kit=SS ;;
    fast) kit=FF ;;
  esac
  # The top's sign-off times with its own copies of the flop libraries, in
  # which the clock gates' falling-edge arc has no condition. With the kit's
  # files a gate held open, as in shift, passes no rising edge, and every
  # register behind it drops out of timing.
  libs=""
  # The kit's own library dates, which leaves out its later second SIMPLE
  # RVT file and the multi-bit flop stand-ins.
  for lib in "$libs_dir"/asap7sc7p5t_*_{LVT,SLVT,RVT}_${kit}_nldm_2[12]*.lib*; do
    mended=$top_run/liberty$(dirname "$(realpath "$lib")")/$(basename "$lib")
    if [ -f "$mended" ]; then
      lib=$mended
    fi
    libs="$libs $lib"
  done
  libs="$libs $libs_dir/fakeram_256x128.lib"
  for mode in func shift; do
    run_one $mode $corner $kit "$libs" &
    pids+=($!)
    names+=("$mode $corner")
  done
done

failed=0
for index in "${!pids[@]}"; do
  set -- ${names[$index]}
  log=$out/flat_${1}_${2}.log
  if wait "${pids[$index]}"; then
    grep "^flat_timing:" "$log"
  else
    grep "^flat_timing:" "$log" || tail -n 5 "$log"
    echo "flat_timing: FAIL $1 at $2"
    failed=1
  fi
done
exit $failed
