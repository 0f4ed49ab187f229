#!/usr/bin/env bash
# every step runs even after a failure; the last line counts them
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -25 "build/ci/$name.log" | sed 's/^/  /'
  fi
}

# function: lock, design, bench and mutants, and beside them the bench at the faster grade
step function make -j 2 signoff-function signoff-function-fast
step bench-banks make bench-banks
step xcheck make xcheck
step xcheck-cases make xcheck-cases
step hresetn-count make hresetn-count
step hresetn-count-cases make hresetn-count-cases

# synthesis, placement and the placed design's checks
step synth make synth
step place make place-check
step place-cases make place-check-cases
step equivalence make equivalence-placed
step early-signoff make signoff-early
step floorplan make check-floorplan
step floorplan-cases make check-floorplan-cases
step scan-shift make scan-shift
step scan-shift-cases make scan-shift-cases
step power-table-cases make power-table-cases

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
