#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "check_wells: FAIL $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: check_wells.sh GDS TOP_CELL WORK"
gds=$(realpath -m "$1")
top=$2
work=$(realpath -m "$3")

# INPUTS
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc
[ -f "$deck" ] || fail "no DRC deck at $deck"
command -v klayout > /dev/null || fail "klayout not found"
[ -s "$gds" ] || fail "missing $gds"
rm -rf "$work"
mkdir -p "$work"

# KIT DECK, WELL TABLES
# Only the NWell and nBuLay tables run, with the switches of the kit's full deck, on the layout
# that the flow writes, SRAMs included.
timeout 3600 klayout -b -r "$deck" -rd input="$gds" -rd report="$work/wells.lyrdb" \
  -rd topcell="$top" -rd top_cell="$top" -rd thr=1 -rd threads=1 -rd run_mode=deep -rd log=/dev/null \
  -rd no_recommended=false -rd no_feol=true -rd no_beol=true -rd no_offgrid=true -rd no_angle=true \
  -rd no_pin=true -rd no_forbidden=true -rd 'tables=nwell nbulay' > "$work/wells.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "deck stopped with status $status (see $work/wells.log)"
grep -q "KLayout DRC run for tables 'nwell nbulay' completed" "$work/wells.log" \
  || fail "deck did not report its end (see $work/wells.log)"
[ -s "$work/wells.lyrdb" ] || fail "no marker database $work/wells.lyrdb"
grep -q "<top-cell>$top</top-cell>" "$work/wells.lyrdb" || fail "marker database is not for $top"

# MARKERS
count=$(grep -c "<item>" "$work/wells.lyrdb")
if [ "$count" -gt 0 ]; then
  rules=$(grep -o "<category>'[^']*'</category>" "$work/wells.lyrdb" | sed -e "s/<[^>]*>//g" -e "s/'//g" \
    | sort | uniq -c | awk '{printf "%s %s, ", $2, $1}')
  fail "$count well markers in $gds: ${rules%, }"
fi
echo "check_wells: PASS no NWell or nBuLay marker in $gds (top cell $top)"
