#!/usr/bin/env bash
# Scan shift simulation of every chain in a placed database
# Usage: scan_shift.sh LEVEL=wbuf_slice|wbuf [DB=path] [SLICE_DB=path]
#        [CHAINS=path] [SLICE_CHAINS=path] [THREADS=n] [SEED=n]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan_shift: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

for argument in "$@"; do
  case $argument in
    LEVEL=*|DB=*|SLICE_DB=*|CHAINS=*|SLICE_CHAINS=*|THREADS=*|SEED=*) declare "$argument" ;;
    *) fail "unknown argument '$argument'" ;;
  esac
done
LEVEL=${LEVEL:-}
case $LEVEL in
  wbuf_slice) chain_count=4 ;;
  wbuf) chain_count=19 ;;
  *) fail "LEVEL must be wbuf_slice or wbuf" ;;
esac
DB=${DB:-build/$LEVEL/6_final.odb}
CHAINS=${CHAINS:-$(dirname "$DB")/scan_chains.txt}
SLICE_DB=${SLICE_DB:-build/wbuf_slice/6_final.odb}
SLICE_CHAINS=${SLICE_CHAINS:-$(dirname "$SLICE_DB")/scan_chains.txt}
THREADS=${THREADS:-3}
SEED=${SEED:-1}
out=build/scan_sim/$LEVEL
start=$(date +%s)

command -v verilator > /dev/null || fail "verilator is not on PATH"
[[ -f $DB ]] || fail "database $DB is missing"
[[ -f $CHAINS ]] || fail "chain list $CHAINS is missing"
if [[ $LEVEL == wbuf ]]; then
  [[ -f $SLICE_DB ]] || fail "slice database $SLICE_DB is missing"
  [[ -f $SLICE_CHAINS ]] || fail "slice chain list $SLICE_CHAINS is missing"
fi

# Netlists and models
echo "Database: $DB"
if [[ $LEVEL == wbuf ]]; then
  echo "Slice database: $SLICE_DB"
  scripts/gate_netlist.sh "$out" wbuf "$DB" "$SLICE_DB" || fail "no netlist"
else
  scripts/gate_netlist.sh "$out" wbuf_slice "$DB" || fail "no netlist"
fi

# Expected chains
# Each list line reads: chain NUMBER CLOCK LENGTH INVERSIONS SCAN_IN SCAN_OUT.
# Top chain 3 + 4k + j is chain j of slice k.
chain_lines() {
  awk '$1 == "chain" { if (NF != 7 || $4 !~ /^[0-9]+$/ || $5 !~ /^[01]$/) { print "bad " NR; exit } print $2, $4, $5 }' "$1"
}
own=$(chain_lines "$CHAINS")
[[ -n $own && $own != bad* ]] || fail "no chain lines, or an unparsed one, in $CHAINS"
plusargs=()
listed=0
while read -r number length inversion; do
  plusargs+=("+length_$number=$length" "+inversion_$number=$inversion")
  listed=$((listed + length))
done <<< "$own"
if [[ $LEVEL == wbuf ]]; then
  [[ $(echo "$own" | awk '{print $1}' | sort -n | tr '\n' ' ') == "0 1 2 " ]] \
    || fail "$CHAINS must list exactly the top chains 0, 1 and 2"
  slice=$(chain_lines "$SLICE_CHAINS")
  [[ -n $slice && $slice != bad* ]] || fail "no chain lines, or an unparsed one, in $SLICE_CHAINS"
  for k in 0 1 2 3; do
    while read -r number length inversion; do
      plusargs+=("+length_$((3 + 4 * k + number))=$length" "+inversion_$((3 + 4 * k + number))=$inversion")
      listed=$((listed + length))
    done <<< "$slice"
  done
fi

# Flop count
# Every flop must be scanned except the synchronizers' first stages, and the
# listed chains must hold every scanned flop.
scanned=$(awk '$1 == "scan" {print $2}' "$out/$LEVEL.flops")
if [[ $LEVEL == wbuf ]]; then
  scanned=$((scanned + 4 * $(awk '$1 == "scan" {print $2}' "$out/wbuf_slice.flops")))
fi
plain=$(cat "$out"/*.flops | awk '/^  / {print $1}')
unscanned=$(echo "$plain" | grep -v -e '^$' -e 'first_stage' || true)
echo "Flops: $scanned scanned in the netlist, $listed on the listed chains, $(echo "$plain" | grep -c .) plain synchronizer first stages"
[[ -z $unscanned ]] || fail "flops left off the chains: $unscanned"
[[ $scanned -eq $listed ]] || fail "the chain list and the netlist disagree on the number of scanned flops"

# Simulation build
# The C++ is compiled without optimization. The shift itself takes about a
# second, and -Os made the top's build twice as long.
defines=()
if [[ $LEVEL == wbuf ]]; then
  defines+=(-DLEVEL_WBUF)
fi
build_start=$(date +%s)
rm -rf "$out/obj"
verilator --binary --timing -j "$THREADS" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${defines[@]}" --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift \
  "$out/cells.v" "$out/clock_gates.v" tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram*.sv \
  "$out"/wbuf*.v tb/scan/scan_shift_tb.sv > "$out/verilator.log" 2>&1 \
  || { tail -30 "$out/verilator.log" >&2; fail "verilator failed, see $out/verilator.log"; }
echo "Build: $(($(date +%s) - build_start)) s"

# Shift
run_start=$(date +%s)
"$out/obj/scan_shift" "+seed=$SEED" "${plusargs[@]}" > "$out/scan_shift.log" 2>&1
status=$?
grep -E '^(chain|SCAN)' "$out/scan_shift.log"
echo "Run: $(($(date +%s) - run_start)) s, total $(($(date +%s) - start)) s"
[[ $status -eq 0 ]] || fail "simulation exit status $status, see $out/scan_shift.log"
[[ $(grep -c '^chain .*: PASS' "$out/scan_shift.log") -eq $chain_count ]] || fail "not every chain passed"
grep -q '^SCAN SHIFT PASS' "$out/scan_shift.log" || fail "no result line in $out/scan_shift.log"
