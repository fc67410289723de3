#!/usr/bin/env bash
# The project's test command: checks that run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

# Function of both levels
step slice-function signoff run signoff/wbuf_slice.toml -j "$threads" \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_wbuf_slice
step top-function signoff run signoff/wbuf.toml -j "$threads" \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_wbuf

# Slice flow through placement; slice-place also holds the placed slice to
# the floorplan and scan targets with scripts/check_floorplan.tcl
step slice-place make slice-place
step slice-early signoff run signoff/wbuf_slice.toml -j "$threads" \
  --early build/wbuf_slice/3_place.odb --out build/signoff/ci_early_wbuf_slice

# Top synthesis against an abstract of the placed slice, and its constraints
step slice-abstract make slice-abstract SLICE_ABSTRACT_FROM=3_place
step top-synth make top-synth
step top-early signoff run signoff/wbuf.toml -j "$threads" \
  --early build/wbuf/orfs/results/asap7/wbuf/base/1_2_yosys.v --out build/signoff/ci_early_wbuf

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
