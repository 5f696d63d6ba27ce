#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "check_antennas_gds: FAIL $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: check_antennas_gds.sh GDS TOP_CELL WORK"
gds=$(realpath -m "$1")
top=$2
work=$(realpath -m "$3")

# INPUTS
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$decks/antenna.drc
[ -f "$deck" ] || fail "no antenna deck at $deck"
command -v klayout > /dev/null || fail "klayout not found"
[ -s "$gds" ] || fail "missing $gds"
rm -rf "$work"
mkdir -p "$work"

# STRICT DECK
# The kit's deck takes a net as protected, with the diode limit, as soon as any diffusion joins
# it at any layer. A copy written here counts each layer's metal unless diffusion joins the net
# at that layer or below, and always against the limit without a diode. A driver that only a
# higher metal reaches then protects nothing below it, as in the stack as it is built.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$deck" > "$work/strict.drc"
grep -q "put('has_diode', 0)" "$work/strict.drc" || fail "diode switch not found in $deck"
grep -q '{ "d" => diode, var =>' "$work/strict.drc" || fail "layer evaluation not found in $deck"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$work/strict.drc" || fail "layer ratio not found in $deck"
grep -q "script_dir = '$decks'" "$work/strict.drc" || fail "rule table path not found in $deck"

# RUN
timeout 7200 klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$work/antenna.lyrdb" -rd log="$work/deck.log" > "$work/antenna.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "deck stopped with status $status (see $work/antenna.log)"
grep -q "Executing rule Ant.i" "$work/antenna.log" || fail "deck did not reach its last rule (see $work/antenna.log)"
[ -s "$work/antenna.lyrdb" ] || fail "no marker database $work/antenna.lyrdb"
grep -q "<top-cell>$top</top-cell>" "$work/antenna.lyrdb" || fail "marker database is not for $top"
grep -q "<name>Ant.b_Metal2</name>" "$work/antenna.lyrdb" || fail "marker database has no Ant.b_Metal2 category"

# MARKERS
count=$(grep -c "<item>" "$work/antenna.lyrdb")
if [ "$count" -gt 0 ]; then
  rules=$(grep -o "<category>'[^']*'</category>" "$work/antenna.lyrdb" | sed -e "s/<[^>]*>//g" -e "s/'//g" \
    | sort | uniq -c | awk '{printf "%s %s, ", $2, $1}')
  fail "$count antenna markers in $gds: ${rules%, }"
fi
echo "check_antennas_gds: PASS no antenna marker of the strict deck in $gds (top cell $top)"
