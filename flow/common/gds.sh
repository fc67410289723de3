#!/usr/bin/env bash
# GDS from a routed DEF: the cells' and blocks' layouts merged by KLayout
# Usage: gds.sh DESIGN DEF OUT_GDS [LEF_OR_GDS...]
set -euo pipefail

design=$1
def=$2
out=$3
shift 3
platform=$FLOW_HOME/platforms/asap7

lefs=("$platform/lef/asap7_tech_1x_201209.lef")
gds=()
for flavour in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
  gds+=("$platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds")
done
for file in "$@"; do
  case $file in
    *.lef) lefs+=("$file") ;;
    *.gds) gds+=("$file") ;;
    *) echo "gds.sh: $file is neither LEF nor GDS" >&2; exit 2 ;;
  esac
done

# The technology file names its LEFs relative to the DEF's folder, and a DEF
# streamed with LEFs that it cannot find loses its vias with only a warning.
tech=$(dirname "$def")/klayout.lyt
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$tech" --lef-files "${lefs[@]}" --reference-dir "$(dirname "$def")"

# The fakerams have an abstract view only, so their cells stay empty.
log=$(dirname "$out")/logs/gds.log
mkdir -p "$(dirname "$log")"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$design" -rd in_def="$def" \
  -rd in_files="${gds[*]}" -rd seal_file= -rd out_file="$out" -rd tech_file="$tech" \
  -rd layer_map= -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$log"
if grep -q 'ERROR' "$log"; then
  echo "gds.sh: errors in the merge, see $log" >&2
  exit 1
fi
