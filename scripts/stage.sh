#!/usr/bin/env bash
# Run a flow stage only when the content of its inputs has changed.
# Usage: stage.sh STAMP INPUT... -- COMMAND...
# The stamp holds the digest of the inputs and the command. File dates are
# ignored, because a fresh checkout gives every file a new date.
set -euo pipefail

stamp=$1
shift
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  inputs+=("$1")
  shift
done
[[ $# -gt 0 ]] || { echo "stage.sh: missing -- before the command" >&2; exit 2; }
shift

for input in "${inputs[@]}"; do
  [[ -e $input ]] || { echo "stage.sh: input $input is missing" >&2; exit 1; }
done

digest=$( {
  printf '%s\n' "$*"
  for input in "${inputs[@]}"; do
    if [[ -d $input ]]; then
      find "$input" -type f -print0 | sort -z | xargs -0 sha1sum
    else
      sha1sum "$input"
    fi
  done
} | sha1sum | cut -d' ' -f1)

if [[ -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  echo "stage.sh: $stamp is up to date"
  exit 0
fi

# make -n still runs this line, because the command calls $(MAKE), so a dry
# run only shows the command and leaves the stamp alone
flags=${MAKEFLAGS%% *}
if [[ $flags != -* && $flags == *n* ]]; then
  echo "stage.sh: dry run of $stamp: $*"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
echo "$digest" > "$stamp"
