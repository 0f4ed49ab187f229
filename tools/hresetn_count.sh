#!/usr/bin/env bash
# counters across hresetn in traffic, at each grade's clk_core period
# usage: tools/hresetn_count.sh [patch applied to a copy of the RTL first]
set -euo pipefail
cd "$(dirname "$0")/.."
work=build/hresetn_count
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
  echo "$work/tb/acu_hresetn_count_tb.sv"
} > "$work/files.f"
status=0
for period in 0.943 0.833; do
  log=$work/run_$period.log
  poppy sim -f "$work/files.f" --top acu_hresetn_count_tb --seed 1 +period_ns=$period > "$log" 2>&1 || status=1
  echo "clk_core at $period ns:"
  grep -E "^(round|ERROR|HRESETN COUNT)" "$log" | sed 's/^/  /' || true
  grep -q "^HRESETN COUNT PASS" "$log" || status=1
done
exit $status
