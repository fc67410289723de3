#!/usr/bin/env bash
# Gate netlist and cell models of a placed database, for simulation
# Usage: gate_netlist.sh OUT_DIR LEVEL DB [SLICE_DB]
set -euo pipefail

out=$1
level=$2
db=$3
slice_db=${4:-}
top_dir=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)

case $level in
  wbuf_slice) ;;
  wbuf) [[ -n $slice_db ]] || { echo "gate_netlist: LEVEL=wbuf needs SLICE_DB" >&2; exit 1; } ;;
  *) echo "gate_netlist: unknown level '$level'" >&2; exit 1 ;;
esac
for file in "$db" $slice_db; do
  [[ -f $file ]] || { echo "gate_netlist: database $file is missing" >&2; exit 1; }
done
for tool in openroad yosys; do
  command -v $tool > /dev/null || { echo "gate_netlist: $tool is not on PATH" >&2; exit 1; }
done

# Netlist writer
# Cells without signal pins (taps, fillers, decaps) have no model, so they
# are left out. Each flop is counted as scanned (SDFH) or plain.
cat > "$out/write_netlist.tcl" << 'EOF'
read_db $::env(NETLIST_DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)

set scan 0
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {SDFH*} $master]} {
    incr scan
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC|SDF)} $master]} {
    lappend plain [$inst getName]
  }
}
set report [open $::env(NETLIST_FLOPS) w]
puts $report "scan $scan"
puts $report "plain [llength $plain]"
foreach name $plain {
  puts $report "  $name"
}
close $report
puts "Netlist: [[ord::get_db_block] getName], $scan scan flops, [llength $plain] plain flops"
EOF

write_netlist() {
  local name=$1
  local database=$2
  rm -f "$out/$name.v" "$out/$name.flops"
  NETLIST_DB=$database NETLIST_FILE=$out/$name.v NETLIST_FLOPS=$out/$name.flops \
    openroad -no_init -exit "$out/write_netlist.tcl" > "$out/$name.netlist.log" 2>&1 || {
      tail -20 "$out/$name.netlist.log" >&2
      echo "gate_netlist: openroad failed on $database" >&2
      exit 1
    }
  [[ -s $out/$name.v && -s $out/$name.flops ]] || { echo "gate_netlist: no netlist from $database" >&2; exit 1; }
  grep '^Netlist:' "$out/$name.netlist.log"
}

# Netlists
write_netlist "$level" "$db"
if [[ $level == wbuf ]]; then
  write_netlist wbuf_slice "$slice_db"
fi

# Standard cell models
# Yosys reads the Liberty functions. The TT files are used because only the
# function matters here.
mkdir -p "$out/lib"
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for group in AO OA INVBUF SIMPLE SEQ; do
  for flavour in LVT RVT SLVT; do
    source_lib=$(ls "$nldm"/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib* 2> /dev/null | head -1)
    [[ -n $source_lib ]] || { echo "gate_netlist: no $group $flavour TT library in $nldm" >&2; exit 1; }
    lib=$out/lib/$(basename "$source_lib" .gz)
    if [[ $source_lib == *.gz ]]; then
      gunzip -c "$source_lib" > "$lib"
    else
      cp "$source_lib" "$lib"
    fi
    reads+="read_liberty -ignore_miss_func $lib; "
  done
done
yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/cells.v" > /dev/null

# Clock gate models
# Liberty gives the ICG no function, so every ICG master in the netlists gets
# the hand-written ICGx1 model under its own name.
icg_model=$top_dir/tb/models/ICGx1_ASAP7_75t_L.sv
: > "$out/clock_gates.v"
for master in $(cat "$out"/*.v | grep -oE '^ *ICG[A-Za-z0-9_]+ ' | sort -u); do
  if [[ $master != ICGx1_ASAP7_75t_L ]]; then
    sed "s/ICGx1_ASAP7_75t_L/$master/" "$icg_model" >> "$out/clock_gates.v"
  fi
done

# Every instantiated master needs a model
defined=$(cat "$out/cells.v" "$out/clock_gates.v" "$icg_model" "$top_dir"/tb/models/fakeram*.sv "$out"/wbuf*.v \
  | grep -oE '^module [A-Za-z0-9_]+' | awk '{print $2}' | sort -u)
used=$(cat "$out"/wbuf*.v | grep -oE '^ [A-Za-z][A-Za-z0-9_]* ' | grep -vE '^ (input|output|inout|wire|assign)' \
  | tr -d ' ' | sort -u)
missing=$(comm -23 <(echo "$used") <(echo "$defined"))
if [[ -n $missing ]]; then
  echo "gate_netlist: no model for: $missing" >&2
  exit 1
fi
echo "Models: $(echo "$used" | wc -l) masters in use, each with a model"
