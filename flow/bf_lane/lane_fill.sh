#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: lane_fill.sh INPUT OUTPUT WORK | lane_fill.sh --check GDS WORK" >&2
  exit 2
fi

fail() {
  echo "lane_fill: FAIL $*"
  exit 1
}

here=$(cd "$(dirname "$0")" && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout
python=${PYTHON_EXE:-python3}
threads=${LANE_FILL_THREADS:-4}
command -v "$python" > /dev/null || fail "$python not found"
[ -f "$kit/tech/drc/run_drc.py" ] || fail "$kit/tech/drc/run_drc.py not found"
[ -f "$here/../simcoe_bf/chip_fill.py" ] || fail "$here/../simcoe_bf/chip_fill.py not found"

# CHECK
# The chip's core grid crosses the lane on TopMetal1 and TopMetal2, so the chip fills both over
# the lane. Their global minimum (TM1.c, TM2.c) is listed here and judged on the chip. Any other
# marker fails, and a deck whose log lacks its closing line has not run.
check() {
  local gds=$1 work=$2
  local tables="activfiller gatpolyfiller metalnfiller topmetal1filler topmetal2filler"
  [ -f "$gds" ] || fail "$gds not found"
  rm -rf "$work/density" "$work/tables"
  local started=$SECONDS
  "$python" "$kit/tech/drc/run_drc.py" --path "$gds" --density_only --density_thr "$threads" \
    --run_dir "$work/density" > "$work/density.log" 2>&1 || true
  "$python" "$kit/tech/drc/run_drc.py" --path "$gds" --run_mode flat --density_thr "$threads" \
    $(printf -- "--table %s " $tables) --run_dir "$work/tables" > "$work/tables.log" 2>&1 || true
  echo "lane_fill: density deck and fill tables $((SECONDS - started)) s"
  grep -q "density table completed" "$work/density.log" || fail "the density deck did not finish, see $work/density.log"
  grep -q "tables '$tables' completed" "$work/tables.log" || fail "the fill tables did not finish, see $work/tables.log"
  grep -E "(Activ|GatPoly|Metal.|TopMetal.) +Density" "$work/density.log" | sed 's/.*: /lane_fill: /' \
    || fail "no layer densities in $work/density.log"
  "$python" - "$work"/density/*.lyrdb "$work"/tables/*.lyrdb <<'EOF'
import collections
import sys
import xml.etree.ElementTree as ElementTree

CHIP_RULES = {"TM1.c", "TM2.c"}

if len(sys.argv) != 3:
    sys.exit(f"lane_fill: FAIL {len(sys.argv) - 1} reports found, two expected")
markers = collections.Counter()
for report in sys.argv[1:]:
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"lane_fill: FAIL {report} is unreadable: {error}")
    if root.find("items") is None:
        sys.exit(f"lane_fill: FAIL {report} has no items")
    for item in root.iterfind("items/item"):
        markers[item.findtext("category", "").strip("'\"")] += 1
failed = 0
for rule, count in sorted(markers.items()):
    if rule in CHIP_RULES:
        print(f"lane_fill: CHIP {rule} {count}")
    else:
        print(f"lane_fill: FAIL {rule} {count}")
        failed += 1
if failed:
    sys.exit(1)
print("lane_fill: PASS density and fill rules of the lane's own layers")
EOF
}

if [ "$1" = "--check" ]; then
  mkdir -p "$3"
  check "$2" "$3"
  exit
fi

input=$1
output=$2
work=$3
[ -f "$input" ] || fail "$input not found"
mkdir -p "$work"
rm -f "$output" "$work/filled.gds"

# FILL
started=$SECONDS
"$python" "$here/../simcoe_bf/chip_fill.py" --partition --input "$input" --output "$work/filled.gds" \
  --threads "$threads" > "$work/fill.log" 2>&1 \
  || { tail -5 "$work/fill.log"; fail "chip_fill.py, see $work/fill.log"; }
grep "^chip_fill:" "$work/fill.log"
echo "lane_fill: fill $((SECONDS - started)) s"

check "$work/filled.gds" "$work"
mv "$work/filled.gds" "$output"
echo "lane_fill: wrote $output"
