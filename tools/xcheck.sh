#!/usr/bin/env bash
# four-state run from an unknown start: no control output of acu may be unknown after the resets
# usage: tools/xcheck.sh [patch applied to a copy of the RTL first]
set -euo pipefail
cd "$(dirname "$0")/.."
work=build/xcheck
rm -rf "$work"
mkdir -p "$work"
cp -r rtl model tb "$work/"
if [ $# -gt 0 ]; then
  patch -s -d "$work" -p1 < "$1"
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  echo "$work/rtl/acu_pkg.sv"
  ls "$work"/rtl/*.sv | grep -v acu_pkg
  echo "$work/model/fakeregfile_128x64.v"
  echo "-v $cells"
  echo "$work/tb/acu_xcheck_tb.sv"
} > "$work/files.f"
poppy sim -f "$work/files.f" --top acu_xcheck_tb --seed 1 +nospecify > "$work/run.log" 2>&1 || status=$?
tail -3 "$work/run.log"
[ "${status:-0}" -eq 0 ] && grep -q "^XCHECK PASS" "$work/run.log"
