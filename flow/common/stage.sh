#!/usr/bin/env bash
# stage.sh STAMPS STAGE PREVIOUS LOG -- INPUT... -- COMMAND...
set -euo pipefail

stamps=$1
stage=$2
previous=$3
log=$4
shift 4
[ "$1" = "--" ] || { echo "stage.sh: expected -- before the inputs" >&2; exit 2; }
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
[ $# -gt 1 ] || { echo "stage.sh: no command for stage $stage" >&2; exit 2; }
shift

# An input FILE@SECTION stands for the lines of FILE above its first
# capitalised comment heading, followed by the lines under "# SECTION".
section() {
  awk -v want="$2" '
    /^# [A-Z][A-Z ]*$/ { heading = substr($0, 3); seen = 1; next }
    !seen || heading == want { print }
  ' "$1"
}

content() {
  if [ -n "$previous" ]; then
    cat "$stamps/$previous.hash"
  fi
  for input in "${inputs[@]}"; do
    echo "== $input"
    case $input in
      *@*) section "${input%@*}" "${input#*@}" ;;
      *) cat "$input" ;;
    esac
  done
}

mkdir -p "$stamps" "$(dirname "$log")"
if [ -n "$previous" ] && [ ! -f "$stamps/$previous.hash" ]; then
  echo "stage.sh: $stage needs stage $previous first" >&2
  exit 1
fi
hash=$(content | sha256sum | cut -d' ' -f1)
if [ -f "$stamps/$stage.hash" ] && [ "$(cat "$stamps/$stage.hash")" = "$hash" ]; then
  echo "$stage: inputs unchanged, kept"
  exit 0
fi

rm -f "$stamps/$stage.hash"
echo "$stage: inputs changed, running (log $log)"
"$@" > "$log" 2>&1 || { tail -20 "$log"; echo "$stage: failed, see $log" >&2; exit 1; }
echo "$hash" > "$stamps/$stage.hash"
echo "$stage: done"
