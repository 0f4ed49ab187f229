#!/usr/bin/env bash
# Usage: tb/run.sh [all | banks | random-start | RUN...]
#   all           build at NUM_BANKS = 8 and run every run of the testbench (default)
#   banks         build at NUM_BANKS = 4 to 7 and run the runs that do not depend on eight banks
#   random-start  rerun every run from random register and memory contents
#   RUN...        run the given plusarg sets, each quoted, for example "+test=random +seed=5"
# TB_BUILD sets the build folder (build/tb) and TB_JOBS the threads of one build (4, and 3 for banks).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${TB_BUILD:-build/tb}
jobs=${TB_JOBS:-4}
opt=-O1
[ "${1:-all}" != banks ] || { jobs=${TB_JOBS:-3}; opt=-O0; }
period_ns=0.943
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2 +credits=12"
  "+test=random +seed=3 +credits=40"
  "+test=hot_rows"
  "+test=credits +sync_late"
  "+test=ahb +sync_late"
  "+test=resets +reset=core"
  "+test=resets +reset=fabric"
  "+test=resets +reset=both +sync_late"
  "+test=review"
  "+test=counters"
)
bank_runs=(
  "+test=workload"
  "+test=review"
  "+test=random +seed=4"
  "+test=hot_rows"
  "+test=credits +sync_late"
  "+test=ahb"
  "+test=resets +reset=core"
  "+test=resets +reset=fabric"
  "+test=resets +reset=both +sync_late"
)

sources() {
  echo rtl/acu_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/acu_pkg.sv$'
  echo model/fakeregfile_128x64.v "$cells" model/acu_sync_model.sv model/acu_model.sv
}

# a build at another bank count sets the parameter of a copy of the testbench's design instance
build_bench() {
  local dir=$1 banks=$2 extra=$3
  local bench=tb/acu_tb.sv
  mkdir -p "$dir"
  if [ "$banks" != 8 ]; then
    sed "s/^  acu dut (/  acu #(.NUM_BANKS(NUM_BANKS)) dut (/" tb/acu_tb.sv > "$dir/acu_tb.sv"
    bench=$dir/acu_tb.sv
  fi
  verilator --binary --timing -j "$jobs" --output-groups "$jobs" --output-split-cfuncs 1000 \
    -MAKEFLAGS OPT_FAST=$opt -MAKEFLAGS OPT_GLOBAL=$opt --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -DACU_SYNC_MODEL \
    --top-module acu_tb -GNUM_BANKS="$banks" $extra --Mdir "$dir/obj" -o acu_tb \
    $(sources) "$bench" > "$dir/build.log" 2>&1 || { tail -30 "$dir/build.log"; exit 1; }
}

run_bench() {
  local binary=$1 name=$2 args=$3 extra=${4:-}
  local log=$build/logs/$(echo "$name" | tr -c 'A-Za-z0-9=_\n' '_').log
  local start end status seconds
  mkdir -p "$build/logs"
  start=$(date +%s.%N)
  set +e
  # shellcheck disable=SC2086
  "$binary" $args $extra +period_ns=$period_ns > "$log" 2>&1
  status=$?
  set -e
  end=$(date +%s.%N)
  seconds=$(awk "BEGIN { printf \"%.2f\", $end - $start }")
  # the simulator's own report follows the bench's last line
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ]; then
    echo "PASS $seconds s  $name"
  else
    echo "FAIL $seconds s  $name"
    grep -m3 -E 'ERROR|BENCH FAIL|%Error' "$log" | sed 's/^/       /' || true
    failed=1
  fi
  grep '^FIGURE' "$log" | sed 's/^/       /' || true
}

failed=0
mode=${1:-all}
case "$mode" in
  all)
    build_bench "$build/banks8" 8 ""
    for args in "${runs[@]}"; do run_bench "$build/banks8/obj/acu_tb" "$args" "$args"; done
    ;;
  banks)
    # four builds at once, then each bank count's runs in a process of its own
    for banks in 4 5 6 7; do
      build_bench "$build/banks$banks" "$banks" "" &
    done
    for banks in 4 5 6 7; do
      wait -n || failed=1
    done
    [ $failed -eq 0 ] || exit 1
    for banks in 4 5 6 7; do
      (
        for args in "${bank_runs[@]}"; do
          run_bench "$build/banks$banks/obj/acu_tb" "NUM_BANKS=$banks $args" "$args"
        done
        exit $failed
      ) > "$build/banks$banks/runs.txt" &
    done
    for banks in 4 5 6 7; do
      wait -n || failed=1
    done
    cat "$build"/banks[4-7]/runs.txt
    ;;
  random-start)
    build_bench "$build/random" 8 "--x-assign unique --x-initial unique"
    for start in 1 2 3; do
      for args in "${runs[@]}"; do
        run_bench "$build/random/obj/acu_tb" "start=$start $args" "$args" "+verilator+rand+reset+2 +verilator+seed+$start"
      done
    done
    ;;
  *)
    build_bench "$build/banks8" 8 ""
    for args in "$@"; do run_bench "$build/banks8/obj/acu_tb" "$args" "$args"; done
    ;;
esac
exit $failed
