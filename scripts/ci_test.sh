#!/usr/bin/env bash
# The project's test command: checks that run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
start=$SECONDS

# Thread shares
# The flow stages keep their own thread counts but run on one thread outside
# global placement, so the function sign-offs get most of the budget. The
# top's is the longest step, mostly its mutant runs. The early sign-offs
# start once placement ends, when the slice's function sign-off has about
# finished, and take its share. The reset edge bench builds twice in about
# a minute on one thread, beside the function sign-offs.
threads=${THREADS:-8}
top_function_threads=$(( threads * 5 / 8 > 1 ? threads * 5 / 8 : 1 ))
slice_function_threads=$(( threads / 4 > 1 ? threads / 4 : 1 ))
early_threads=$(( threads * 3 / 8 > 1 ? threads * 3 / 8 : 1 ))
reset_edge_threads=$(( threads / 8 > 1 ? threads / 8 : 1 ))

TIMEFORMAT='%0U %0S'
step() {
  local name=$1
  shift
  local begin=$SECONDS
  local result=FAIL
  echo "$(date +%T) $name: $*"
  if { time "$@" > "$logs/$name.log" 2>&1; } 2> "$logs/$name.time"; then
    result=PASS
  fi
  echo "$result $((begin - start)) $((SECONDS - begin)) $(cat "$logs/$name.time")" > "$logs/$name.result"
  echo "$(date +%T) $name: $result after $((SECONDS - begin)) s"
  [[ $result == PASS ]]
}

# Function of both levels
step top-function signoff run signoff/wbuf.toml -j "$top_function_threads" \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_wbuf &
step slice-function signoff run signoff/wbuf_slice.toml -j "$slice_function_threads" \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_wbuf_slice &
step reset-edge make --no-print-directory reset-edge THREADS="$reset_edge_threads" &

# Top synthesis beside the slice's placement
# Synthesis keeps the slice as a black box and reads only its ports, which
# the floorplan fixes, so it takes an abstract of the floorplan. Its netlist
# is the same as from the placed slice's abstract.
top_synthesis() {
  mkdir -p build/wbuf_slice/abstract_floorplan
  step floorplan-abstract env SLICE_CORNER=slow SLICE_ABSTRACT_FROM=2_floorplan \
    SLICE_ABSTRACT_DIR=build/wbuf_slice/abstract_floorplan openroad -no_init -exit flow/wbuf_slice/abstract.tcl || return
  step top-synth make top-synth TOP_SLICE_ABSTRACT="$PWD/build/wbuf_slice/abstract_floorplan"
}

# Slice flow through placement, and the early sign-off of both levels
# slice-place also holds the placed slice to the floorplan and scan targets
# with scripts/check_floorplan.tcl. The top's early sign-off times it
# against the placed slice's abstract.
flow() {
  step slice-synth make slice-synth || return
  step slice-floorplan make slice-floorplan || return
  top_synthesis &
  local top_synthesis_job=$!

  if step slice-place make slice-place; then
    step slice-early signoff run signoff/wbuf_slice.toml -j "$early_threads" \
      --early build/wbuf_slice/3_place.odb --out build/signoff/ci_early_wbuf_slice &
    step slice-abstract make slice-abstract SLICE_ABSTRACT_FROM=3_place &&
      wait "$top_synthesis_job" &&
      step top-early signoff run signoff/wbuf.toml -j "$early_threads" \
        --early build/wbuf/orfs/results/asap7/wbuf/base/1_2_yosys.v --out build/signoff/ci_early_wbuf
  fi
  wait
}

flow &
wait

# Logs of the steps that failed
steps=(top-function slice-function reset-edge slice-synth slice-floorplan floorplan-abstract top-synth
  slice-place slice-early slice-abstract top-early)
passed=0
failed=0
cpu=0
summary=()
for name in "${steps[@]}"; do
  result="NOT RUN"
  offset=""
  seconds=""
  user=0
  system=0
  if [[ -f $logs/$name.result ]]; then
    read -r result offset seconds user system < "$logs/$name.result"
  fi
  cpu=$((cpu + user + system))
  summary+=("$(printf '%-18s %-8s %6s %6s %6s' "$name" "$result" "$offset" "$seconds" "${seconds:+$((user + system))}")")
  if [[ $result == PASS ]]; then
    passed=$((passed + 1))
    continue
  fi
  failed=$((failed + 1))
  [[ -f $logs/$name.log ]] || continue
  echo
  echo "=== $name failed: last 400 lines of $logs/$name.log"
  tail -n 400 "$logs/$name.log"
done

# Summary
# Times are in seconds from the start of the run. A step that is NOT RUN
# follows one that failed.
total=$((SECONDS - start))
{
  echo
  printf '%-18s %-8s %6s %6s %6s\n' step result start wall cpu
  printf '%s\n' "${summary[@]}"
  printf 'total wall time %d min %d s, %d cpu s, THREADS=%d\n' $((total / 60)) $((total % 60)) "$cpu" "$threads"
} | tee "$logs/summary.txt"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
