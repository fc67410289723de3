#!/usr/bin/env bash
# Four-state simulation of wbuf out of reset, in Icarus
# Usage: four_state.sh [RTL=dir]             RTL, from rtl/ by default
#        four_state.sh DB=path SLICE_DB=path  gate netlist of the top and slice
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "four_state: $*"
  echo "FOUR STATE FAIL"
  exit 1
}

for argument in "$@"; do
  case $argument in
    DB=*|SLICE_DB=*|RTL=*) declare "$argument" ;;
    *) fail "unknown argument '$argument'" ;;
  esac
done
DB=${DB:-}
SLICE_DB=${SLICE_DB:-}
RTL=${RTL:-rtl}
start=$(date +%s)

command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"
version=$(iverilog -V 2>&1 | head -1)
echo "$version"
[[ $version =~ version\ ([0-9]+) && ${BASH_REMATCH[1]} -ge 13 ]] || fail "Icarus 13 or later is needed"

# Sources
defines=()
if [[ -n $DB ]]; then
  [[ -n $SLICE_DB ]] || fail "a gate netlist run needs SLICE_DB as well as DB"
  out=build/four_state/gate
  echo "Database: $DB"
  echo "Slice database: $SLICE_DB"
  scripts/gate_netlist.sh "$out" wbuf "$DB" "$SLICE_DB" || fail "no netlist"
  sources=("$out/cells.v" "$out/clock_gates.v" tb/models/*.sv "$out"/wbuf*.v)
  defines+=(-DGATE)
else
  out=build/four_state/rtl
  ls "$RTL"/*.sv > /dev/null 2>&1 || fail "no RTL in $RTL"
  echo "RTL: $RTL"
  sources=("$RTL"/*.sv tb/models/*.sv)
fi
mkdir -p "$out"

# Build
# Icarus warns that a constant select makes an always_comb block sensitive
# to the whole vector. That costs speed only, so the warning is filtered.
iverilog -g2012 "${defines[@]}" -s four_state_tb -o "$out/four_state.vvp" \
  "${sources[@]}" tb/four_state_tb.sv > "$out/iverilog.log" 2>&1
status=$?
grep -v 'sorry: constant selects in always_\* processes are not fully supported' "$out/iverilog.log" | head -20
[[ $status -eq 0 ]] || fail "iverilog exit status $status, see $out/iverilog.log"

# Run
vvp -n "$out/four_state.vvp" > "$out/four_state.log" 2>&1
status=$?
grep -v -e '\$finish called' -e '^VCD' "$out/four_state.log"
echo "Time: $(($(date +%s) - start)) s"
[[ $status -eq 0 ]] || fail "vvp exit status $status"
grep -q '^FOUR STATE PASS' "$out/four_state.log" || fail "no pass line in $out/four_state.log"
