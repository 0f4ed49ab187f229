#!/usr/bin/env bash
set -u
cases=tests/cases/power_table
out=$1
status=0
rm -rf "$out"

assemble() {
  mkdir -p "$out/$1/power" "$out/$1/layout"
  cp "$cases/instances.tsv" "$out/$1/power/instances.tsv"
  cp "$cases/report.json" "$out/$1/report.json"
  cp "$cases/final.v" "$out/$1/layout/final.v"
}

expect() {
  local name=$1 message=$2 config=${3:-$cases/config.toml}
  if python3 scripts/power_table.py "$out/$name" "$config" "$out/$name.txt" > "$out/$name.log" 2>&1; then
    echo "FAIL power table case $name: the table passed"
    status=1
  elif ! grep -q "^power table: FAIL .*$message" "$out/$name.log"; then
    echo "FAIL power table case $name: not failed for '$message'"
    tail -3 "$out/$name.log"
    status=1
  else
    echo "$name: $(grep '^power table: FAIL' "$out/$name.log")"
  fi
}

# the small run passes as written
assemble good
if ! python3 scripts/power_table.py "$out/good" "$cases/config.toml" "$out/good.txt" > "$out/good.log" 2>&1; then
  echo "FAIL power table case good: the table failed"
  tail -3 "$out/good.log"
  status=1
fi

# one fault each
assemble column_missing
cp "$cases/column_missing.tsv" "$out/column_missing/power/instances.tsv"
expect column_missing 'has no column leakage_w'

assemble unparsable
cp "$cases/unparsable.tsv" "$out/unparsable/power/instances.tsv"
expect unparsable 'power that is not a number'

assemble short_line
cp "$cases/short_line.tsv" "$out/short_line/power/instances.tsv"
expect short_line 'has 5 fields, not 6'

assemble extra_instance
cp "$cases/extra_instance.tsv" "$out/extra_instance/power/instances.tsv"
expect extra_instance 'rebuffer9 has power but is not in the netlist'

assemble missing_instance
cp "$cases/missing_instance.tsv" "$out/missing_instance/power/instances.tsv"
expect missing_instance 'hold5 of the netlist has no power'

assemble no_figures
cp "$cases/no_figures.json" "$out/no_figures/report.json"
expect no_figures 'report.json has no power_mw'

assemble sums_differ
cp "$cases/sums_differ.json" "$out/sums_differ/report.json"
expect sums_differ 'disagree with the report beyond 0.5%: clock_power_mw'

assemble no_instances
rm "$out/no_instances/power/instances.tsv"
expect no_instances 'no instance power file'

assemble no_netlist
rm "$out/no_netlist/layout/final.v"
expect no_netlist 'no netlist'

assemble no_macro_power
expect no_macro_power 'gives no macro_mw for fakeregfile_128x64' "$cases/no_macro_power.toml"

exit $status
