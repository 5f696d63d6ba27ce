#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

name=${1:-fourstate}
shift $(( $# > 0 ? 1 : 0 ))
work=build/checks/$name
mkdir -p $work

fail() {
  echo "fourstate: FAIL $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# MODEL FILES
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  tests/kit_cells.sv
  tests/kit_mux.sv
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
)
for file in "${models[@]}" tests/fourstate_tb.sv $(cat rtl/files.f); do
  [ -f $file ] || fail "missing $file"
done

# RTL WITH REPLACEMENTS
# Every argument after the name replaces the RTL file of the same base name,
# which is how a planted fault is brought in.
rtl=()
for file in $(cat rtl/files.f); do
  for replacement in "$@"; do
    [ -f $replacement ] || fail "missing $replacement"
    [ "$(basename $replacement)" = "$(basename $file)" ] && file=$replacement
  done
  rtl+=($file)
done
for replacement in "$@"; do
  printf '%s\n' "${rtl[@]}" | grep -qx "$replacement" || fail "$replacement replaces no RTL file"
done

# BUILD AND RUN
iverilog -g2012 -gno-assertions -DFUNCTIONAL -s fourstate_tb -o $work/fourstate.vvp \
  tests/fourstate_tb.sv "${models[@]}" "${rtl[@]}" > $work/build.log 2>&1 \
  || fail "does not build, see $work/build.log"
if grep -v "sorry: constant selects in always_\* processes" $work/build.log | grep -qiE "error|sorry"; then
  fail "build messages in $work/build.log"
fi

timeout 300 vvp -n $work/fourstate.vvp > $work/run.log 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out, see $work/run.log"
[ $status -eq 0 ] || fail "vvp exit $status, see $work/run.log"

verdict=$(grep -E "^FOURSTATE (PASS|FAIL)" $work/run.log | tail -1)
[ -n "$verdict" ] || fail "no verdict in $work/run.log"
grep -E "fourstate: [0-9]+ out_clk edges" $work/run.log | sed 's/^.* fourstate: /fourstate: /'
[ "$verdict" = "FOURSTATE PASS" ] || fail "${verdict#FOURSTATE FAIL }"
echo "fourstate: PASS ($work/run.log)"
