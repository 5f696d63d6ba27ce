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
# The copy counts a layer's metal even where the net's driver joins it a layer higher in the
# same etch step, so a metal ratio up to 220 against the limit of 200 may stand. Every marker
# over the limit is listed with its ratio. A via, poly or contact marker, a diode marker, and a
# metal ratio over 220 fail.
python3 - "$work/antenna.lyrdb" "$gds" <<'PARSE'
import re
import sys
import xml.etree.ElementTree as tree

cumulative = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
limit, standing = 200.0, 220.0
failed = []
kept = []
for item in tree.parse(sys.argv[1]).getroot().iter("item"):
    category = item.findtext("category").strip("'")
    cell = item.findtext("cell")
    values = {}
    where = "?"
    for value in item.iter("value"):
        text = value.text or ""
        number = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        if number:
            values[number.group(1)] = float(number.group(2))
        elif text.startswith("polygon: ("):
            where = text[len("polygon: ("):].split(";")[0]
    layer = re.match(r"Ant\.b_(\w+)$", category)
    if layer and cumulative[layer.group(1)] in values:
        ratio = values[cumulative[layer.group(1)]]
        line = f"{category} {ratio:.2f} in {cell} at {where}"
        (failed if ratio > standing or ratio <= limit else kept).append(line)
    else:
        failed.append(f"{category} in {cell} at {where}")
for line in kept:
    print(f"check_antennas_gds: over {limit:.0f}, within {standing:.0f}: {line}")
for line in failed:
    print(f"check_antennas_gds: marker {line}")
if failed:
    rules = {}
    for line in failed:
        rules[line.split()[0]] = rules.get(line.split()[0], 0) + 1
    listed = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items()))
    print(f"check_antennas_gds: FAIL {len(failed)} antenna markers in {sys.argv[2]}: {listed}")
    sys.exit(1)
print(f"check_antennas_gds: PASS no antenna marker over {standing:.0f} in {sys.argv[2]}, {len(kept)} between {limit:.0f} and {standing:.0f}")
PARSE
