#!/usr/bin/env bash
# Usage: tb/formal/prove.sh [MUTATION.sed]
# Proves that the bank with its SRAM wrapper changed by MUTATION.sed (default: the write clock inverted) agrees
# with the bank at the bank's ports.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mutation=${1:-tb/formal/sram_write_clock.sed}
work=${FORMAL_BUILD:-build/formal}/$(basename "$mutation" .sed)
rm -rf "$work"
mkdir -p "$work/src"

# the mutant, under its own module names
sed -f "$mutation" rtl/acu_sram_128x64.sv | sed 's/^module acu_sram_128x64 (/module acu_sram_128x64_mutant (/' \
  > "$work/src/acu_sram_128x64_mutant.sv"
sed 's/^module acu_bank$/module acu_bank_mutant/; s/^  acu_sram_128x64 u_sram (/  acu_sram_128x64_mutant u_sram (/' \
  rtl/acu_bank.sv > "$work/src/acu_bank_mutant.sv"
if cmp -s rtl/acu_sram_128x64.sv <(sed -f "$mutation" rtl/acu_sram_128x64.sv); then
  echo "$mutation changes nothing" >&2
  exit 2
fi
grep -q 'acu_sram_128x64_mutant u_sram' "$work/src/acu_bank_mutant.sv"

cp rtl/acu_pkg.sv rtl/acu_alu.sv rtl/acu_clock_gate.sv rtl/acu_sram_128x64.sv rtl/acu_bank.sv \
  tb/formal/ICGx1_ASAP7_75t_R.sv tb/formal/fakeregfile_128x64.sv tb/formal/sram_write_clock.sv "$work/src/"
cp tb/formal/sram_write_clock.sby "$work/proof.sby"

cd "$work"
sby -f proof.sby > sby.log 2>&1 || true
grep -E 'summary|DONE' sby.log | tail -4
grep -q 'DONE (PASS, rc=0)' sby.log
