#!/usr/bin/env bash
# shift through every scan chain of a scan-inserted netlist of acu
# usage: tools/scan_shift.sh NETLIST [sed script applied to a copy of the netlist first]
set -euo pipefail
netlist=$(realpath "$1")
edit=${2:+$(realpath "$2")}
cd "$(dirname "$0")/.."
work=${SCAN_SIM_DIR:-build/scan_sim}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$work"
mkdir -p "$work"

# The kit has cell models for RVT only. The LVT and SLVT cells share their logic, so a copy of the netlist names the
# RVT cells instead.
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$work/acu.v"
if [ -n "$edit" ]; then
  sed -E -i -f "$edit" "$work/acu.v"
fi
scan_flops=$(grep -cE '^\s*SDFHx[0-9]+_ASAP7_75t_R\s' "$work/acu.v" || true)
if [ "$scan_flops" -eq 0 ]; then
  echo "SCAN SHIFT FAIL: no scan flop in $netlist"
  exit 1
fi

# sources
{
  for file in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    echo "-v $file"
  done
  echo model/fakeregfile_128x64.v
  echo "$work/acu.v"
  echo tb/acu_scan_shift_tb.sv
} > "$work/files.f"

# Every chain is at most as long as the netlist has scan flops, which bounds the search for each length.
start=$SECONDS
poppy sim -f "$work/files.f" --top acu_scan_shift_tb --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps \
  +nospecify +max_length="$scan_flops" +scan_flops="$scan_flops" +seed=1 > "$work/run.log" 2>&1 || status=$?
echo "netlist $netlist, $scan_flops scan flops, $((SECONDS - start)) s"
grep -E '^chain |^chains |^SCAN SHIFT' "$work/run.log" || tail -20 "$work/run.log"
[ "${status:-0}" -eq 0 ] && grep -q '^SCAN SHIFT PASS' "$work/run.log"
