#!/usr/bin/env bash
# scripts/check_handoff.sh HANDOFF_FOLDER WORK_FOLDER; every read runs, and any line that is not a verdict fails
set -u
cd "$(dirname "$0")/.."
folder=$1
work=$2
mkdir -p "$work"
status=0

judge() {
  local log=$1
  local done_line=$2
  grep -E '^(PASS|FAIL|INFO) ' "$log"
  grep -q '^FAIL ' "$log" && status=1
  if ! grep -qx "$done_line" "$log"; then
    echo "FAIL ${log##*/}: no closing line '$done_line'"
    status=1
  fi
  grep -vE "^(PASS|FAIL|INFO) |^$done_line\$|^.* view failed: [0-9]+ items\$|^layout views failed: [0-9]+ items\$" "$log" \
    | sed 's/^/FAIL unparsed: /' | grep . && status=1
}

# the abstract and the GDS in KLayout
HANDOFF=$folder "$PYTHON_EXE" scripts/check_handoff_layout.py > "$work/layout.log" 2>&1
judge "$work/layout.log" "layout views passed"

# each Liberty view in the timer, and the functional SS view's port margins at each speed grade's period
for view in func_ss:943 func_ss:833 func_ff:943 shift_ss:943 shift_ff:943; do
  period=${view#*:}
  view=${view%:*}
  HANDOFF=$folder VIEW=$view CORE_PERIOD=$period WORK=$work sta -no_init -no_splash -exit scripts/check_handoff_timing.tcl \
    > "$work/${view}_$period.log" 2>&1
  judge "$work/${view}_$period.log" "$view view passed"
done

if [ $status -eq 0 ]; then
  echo "handoff read-back passed"
else
  echo "handoff read-back failed"
fi
exit $status
