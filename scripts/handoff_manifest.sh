#!/usr/bin/env bash
# scripts/handoff_manifest.sh HANDOFF_FOLDER RUN_NAME
set -eu
folder=$1
run=$2
cd "$(dirname "$0")/.."

commit=$(git rev-parse --short HEAD)
if [ -n "$(git status --porcelain)" ]; then
  commit="$commit with uncommitted changes"
fi
die=$(awk '$1 == "SIZE" { print $2 " x " $4 " um"; exit }' "$folder/acu.lef")

# The two SPEF files are one extraction, since the kit has one set of RC rules.
cmp -s "$folder/acu_ss.spef" "$folder/acu_ff.spef"

describe() {
  case $1 in
    acu.gds) echo "layout, merged with the kit's standard cells; the eight SRAM instances refer to the empty cell fakeregfile_128x64, since the kit gives that SRAM no layout" ;;
    acu.lef) echo "abstract, $die; signal pins west on M4 and north on M5; VDD and VSS on the M9 straps; obstructions over the die on M1 to M8 and the threshold implant layers, M9 open between the straps" ;;
    acu.def) echo "final DEF, read by sign-off" ;;
    acu.v) echo "scan-inserted netlist with 17 chains, without fill, tap and decap cells" ;;
    acu_lvs.v) echo "the same netlist with every cell, fill, tap and decap cells included, and VDD and VSS on each, for the chip's LVS" ;;
    acu_func_ss.lib) echo "functional mode (scan_en held at 0), SS 0.63 V 100 C, extracted wires, 5% derates" ;;
    acu_func_ff.lib) echo "functional mode (scan_en held at 0), FF, extracted wires, 5% derates" ;;
    acu_shift_ss.lib) echo "scan shift at 100 MHz with scan_en left free, so that it carries scan_en's checks, SS" ;;
    acu_shift_ff.lib) echo "scan shift at 100 MHz with scan_en left free, so that it carries scan_en's checks, FF" ;;
    acu_*_clocks.txt) echo "written with the Liberty view of the same name: each clock's register nearest the mean arrival, with its early and late arrival from the clock pin, and the register of each port's worst path" ;;
    acu_ss.spef) echo "parasitics of the final routing from the kit's one set of RC rules, for the SS views" ;;
    acu_ff.spef) echo "the same extraction as acu_ss.spef, for the FF views" ;;
    acu_func.sdc) echo "functional constraints of the 1.06 GHz grade (clk_core 943 ps) as the final netlist is timed, port budgets referred to one register clock pin for both corners" ;;
    acu_fast_func.sdc) echo "functional constraints of the 1.2 GHz grade (clk_core 833 ps), otherwise as acu_func.sdc" ;;
    acu_shift.sdc) echo "scan shift constraints as the final netlist is timed, scan_en held at 1" ;;
    slice/slice.tcl) echo "the slice script, which fixes the sorter, scan tree, bank and return flops in one band per operand bit" ;;
    slice/queries.tcl) echo "the queries that the slice script sources: sliced flops by name, band rows, the SRAM columns' edge" ;;
    *) echo "" ;;
  esac
}

{
  echo "========================"
  echo "ACU hand-off views, $run"
  echo "========================"
  echo
  echo "Written by make handoff for run $run at commit $commit, on $(date -u '+%Y-%m-%d %H:%M UTC'), from the"
  echo "final database alone. Timing figures that rest on the SRAM's typical-only model are estimates. One"
  echo "layout serves both speed grades, 1.06 GHz (943 ps) and 1.2 GHz (833 ps), so every view serves both, but"
  echo "for the functional constraints, of which each grade has its own. The Liberty views carry no clock period."
  echo
  echo "======================== ============= ==========================================================================="
  echo "File                     Bytes         Content"
  echo "======================== ============= ==========================================================================="
  for file in acu.gds acu.lef acu.def acu.v acu_lvs.v acu_func_ss.lib acu_func_ss_clocks.txt acu_func_ff.lib \
      acu_func_ff_clocks.txt acu_shift_ss.lib acu_shift_ss_clocks.txt acu_shift_ff.lib acu_shift_ff_clocks.txt \
      acu_ss.spef acu_ff.spef acu_func.sdc acu_fast_func.sdc acu_shift.sdc slice/slice.tcl slice/queries.tcl; do
    test -s "$folder/$file"
    printf '%-24s %-13s %s\n' "$file" "$(stat -c %s "$folder/$file")" "$(describe "$file")"
  done
  echo "======================== ============= ==========================================================================="
} > "$folder/MANIFEST.rst"
echo "manifest: $(ls "$folder" | wc -l) entries, run $run, commit $commit"
