#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: chip_gds.sh INPUT OUTPUT WORK [MARGIN] | chip_gds.sh --check GDS WORK" >&2
  exit 2
fi

fail() {
  echo "chip_gds: FAIL $*"
  exit 1
}

here=$(cd "$(dirname "$0")" && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout
python=${PYTHON_EXE:-python3}
threads=${CHIP_GDS_THREADS:-4}
for tool in klayout "$python"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for script in "$kit/tech/scripts/sealring.py" "$kit/tech/drc/run_drc.py"; do
  [ -f "$script" ] || fail "$script not found"
done

# CHECK
# Markers are counted from the reports, and a deck whose log lacks its closing line has not run.
check() {
  local gds=$1 work=$2
  local tables="activfiller gatpolyfiller metalnfiller topmetal1filler topmetal2filler sealring passiv"
  rm -rf "$work/density" "$work/tables"
  local started=$SECONDS
  "$python" "$kit/tech/drc/run_drc.py" --path "$gds" --density_only --density_thr "$threads" \
    --run_dir "$work/density" > "$work/density.log" 2>&1 || true
  echo "chip_gds: density deck $((SECONDS - started)) s"
  started=$SECONDS
  "$python" "$kit/tech/drc/run_drc.py" --path "$gds" --run_mode flat --density_thr "$threads" \
    $(printf -- "--table %s " $tables) --run_dir "$work/tables" > "$work/tables.log" 2>&1 || true
  echo "chip_gds: fill and seal ring tables $((SECONDS - started)) s"
  grep -q "density table completed" "$work/density.log" || fail "the density deck did not finish, see $work/density.log"
  grep -q "tables '$tables' completed" "$work/tables.log" || fail "the fill tables did not finish, see $work/tables.log"
  grep -E "(Activ|GatPoly|Metal.|TopMetal.) +Density" "$work/density.log" | sed 's/.*: /chip_gds: /' \
    || fail "no layer densities in $work/density.log"
  "$python" - "$work"/density/*.lyrdb "$work"/tables/*.lyrdb <<'EOF'
import collections
import sys
import xml.etree.ElementTree as ElementTree

if len(sys.argv) != 3:
    sys.exit(f"chip_gds: FAIL {len(sys.argv) - 1} reports found, two expected")
markers = collections.Counter()
for report in sys.argv[1:]:
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"chip_gds: FAIL {report} is unreadable: {error}")
    if root.find("items") is None:
        sys.exit(f"chip_gds: FAIL {report} has no items")
    for item in root.iterfind("items/item"):
        markers[item.findtext("category", "").strip("'\"")] += 1
for rule, count in sorted(markers.items()):
    print(f"chip_gds: FAIL {rule} {count}")
if markers:
    sys.exit(1)
print("chip_gds: PASS density, fill and seal ring rules")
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
margin=${4:-0}
[ -f "$input" ] || fail "$input not found"
mkdir -p "$work"
rm -f "$output" "$work/sealed.gds" "$work/filled.gds"

# DIE
# The die is the top cell's DIEAREA box (189/4), widened by MARGIN for a block in a test die.
read -r left bottom right top < <("$python" - "$input" "$margin" <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
box = top.dbbox(layout.layer(189, 4)).enlarged(float(sys.argv[2]))
if len(layout.top_cells()) != 1 or box.empty():
    sys.exit(1)
print(box.left, box.bottom, box.right, box.top)
EOF
) || fail "$input has no single top cell with a DIEAREA box"
echo "chip_gds: die ($left, $bottom) to ($right, $top)"

# SEAL RING
# sealring.py gives its width to the PCell's Y axis and its height to X, so they go in crosswise.
started=$SECONDS
PDK=ihp-sg13g2 KLAYOUT_PATH=$kit klayout -n sg13g2 -zz -r "$kit/tech/scripts/sealring.py" \
  -rd input="$input" -rd output="$work/sealed.gds" \
  -rd width="$(awk "BEGIN { print $top - $bottom }")" -rd height="$(awk "BEGIN { print $right - $left }")" \
  -rd offset_x="$left" -rd offset_y="$bottom" > "$work/sealring.log" 2>&1 || fail "sealring.py, see $work/sealring.log"
[ -f "$work/sealed.gds" ] || fail "sealring.py wrote no layout, see $work/sealring.log"
echo "chip_gds: seal ring $((SECONDS - started)) s"

# FILL
# CHIP_FILL_KEEP_OUT names the hardened partitions that bring their own fill.
keep_out=()
for cell in ${CHIP_FILL_KEEP_OUT:-}; do
  keep_out+=(--keep-out "$cell")
done
started=$SECONDS
"$python" "$here/chip_fill.py" --input "$work/sealed.gds" --output "$work/filled.gds" --threads "$threads" \
  "${keep_out[@]}" > "$work/fill.log" 2>&1 \
  || { tail -5 "$work/fill.log"; fail "chip_fill.py, see $work/fill.log"; }
grep "^chip_fill:" "$work/fill.log"
echo "chip_gds: fill $((SECONDS - started)) s"

check "$work/filled.gds" "$work"
mv "$work/filled.gds" "$output"
echo "chip_gds: wrote $output"
