#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan_en_func: FAIL $*"
  exit 1
}

name=chip
top=build/simcoe_bf/results/6_final.v
lane=build/bf_lane/results/6_final.v
scan_en=1
case_name=steer_edges
while [ $# -gt 0 ]; do
  case $1 in
    --name) name=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --lane) lane=$2; shift 2 ;;
    --scan-en) scan_en=$2; shift 2 ;;
    --case) case_name=$2; shift 2 ;;
    *) fail "unknown argument $1 (options: --top --lane --scan-en --case --name)" ;;
  esac
done
[[ $scan_en =~ ^[01]$ ]] || fail "--scan-en takes 0 or 1, not $scan_en"
work=build/checks/scan_en_func/$name
mkdir -p $work

# INPUTS
for tool in verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
pad_models=$kit/sg13g2_io/verilog/sg13g2_io.v
memories=(
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
)
bench=(tb/spi_host.sv tb/adc_source.sv tb/out_monitor.sv tests/scan_en_func_tb.sv)
for file in $cell_liberty tests/idle_power_cells.py $pad_models "${memories[@]}" tests/scan_cells.sv "${bench[@]}" \
  $top $lane tests/cases/$case_name/params.hex tests/cases/$case_name/expect.hex; do
  [ -f $file ] || fail "missing $file"
done

# NETLISTS
# Both are read from copies, because the flow can rewrite them during a run. A placed
# database gives its netlist through OpenROAD.
netlist() {
  local source=$1 copy=$2 module=$3
  case $source in
    *.odb)
      command -v openroad > /dev/null || fail "openroad not found"
      printf 'read_db %s\nwrite_verilog %s\n' $source $copy > $work/write_$module.tcl
      rm -f $copy
      timeout 300 openroad -no_init -no_splash -threads 1 -exit $work/write_$module.tcl \
        > $work/write_$module.log 2>&1 || fail "no netlist from $source, see $work/write_$module.log"
      ;;
    *) cp $source $copy ;;
  esac
  grep -qE "^module $module\b" $copy || fail "$source holds no module $module"
}
netlist $top $work/simcoe_bf.v simcoe_bf
netlist $lane $work/bf_lane.v bf_lane
grep -qE "^\s*bf_lane\s" $work/simcoe_bf.v || fail "no bf_lane instance in $top"

# A netlist without scan flops would pass whatever scan_en does.
top_flops=$(grep -c "\.SCD(" $work/simcoe_bf.v)
lane_flops=$(grep -c "\.SCD(" $work/bf_lane.v)
lanes=$(grep -cE "^\s*bf_lane\s" $work/simcoe_bf.v)
[ $top_flops -gt 0 ] || fail "no scan flops in $top"
[ $lane_flops -gt 0 ] || fail "no scan flops in $lane"
echo "scan_en_func: $top_flops scan flops at the top and $lanes lanes of $lane_flops"

# CELL MODELS
# The kit's flop models are table primitives, which Verilator updates at once and not at the
# end of the time step. A flop behind a clock gate then takes the new value of a flop on the
# ungated clock, and a netlist that agrees with the model gives wrong lines. The standard cells
# are therefore built from their Liberty functions, with nonblocking flops.
python3 tests/idle_power_cells.py $work/cells.v $cell_liberty > $work/cells.log 2>&1 \
  || fail "cell models, see $work/cells.log"

# The pad pin is declared inout in every pad model, which Verilator treats as
# a driver on the chip's input ports. It is given its direction in the copy.
sed -e '/^\s*specify/,/^\s*endspecify/d' \
    -e '/^module sg13g2_IOPadIn /,/^endmodule/ s/^\(\s*\)inout\(\s\+pad;\)/\1input\2/' \
    -e '/^module sg13g2_IOPad\(Tri\)\?Out/,/^endmodule/ s/^\(\s*\)inout\(\s\+pad;\)/\1output\2/' \
    $pad_models > $work/pads.v

# BUILD
sources=($work/cells.v $work/pads.v tests/scan_cells.sv "${memories[@]}"
         $work/bf_lane.v $work/simcoe_bf.v "${bench[@]}")
inputs=$(cat "${sources[@]}" | sha256sum | cut -c1-16)
build_seconds=0
if [ -x $work/obj/scan_en_func ] && [ "$(cat $work/build.stamp 2>/dev/null)" = "$inputs" ]; then
  echo "scan_en_func: build unchanged ($inputs)"
else
  rm -f $work/build.stamp
  start=$(date +%s)
  timeout 1800 verilator --binary --timing -j 3 --build-jobs 3 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-PINMISSING \
    --x-assign unique --x-initial unique \
    --Mdir $work/obj --top-module scan_en_func_tb -o scan_en_func "${sources[@]}" > $work/build.log 2>&1 \
    || fail "does not build, see $work/build.log"
  echo $inputs > $work/build.stamp
  build_seconds=$(( $(date +%s) - start ))
  echo "scan_en_func: built in $build_seconds s"
fi

# RUN
# The power-on state is random, as on silicon, with a fixed seed so that a run can be repeated.
log=$work/run_scan_en_$scan_en.log
start=$(date +%s)
timeout 1200 $work/obj/scan_en_func +scan_en=$scan_en +case=$case_name \
  +verilator+rand+reset+2 +verilator+seed+1 > $log 2>&1
status=$?
run_seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "time-out after $run_seconds s, see $log"
[ $status -eq 0 ] || fail "simulation exit $status, see $log"
grep -q "^SCAN_EN_FUNC watchdog" $log && fail "watchdog, see $log"
line=$(grep -E "^SCAN_EN_FUNC RESULT " $log)
pattern="^SCAN_EN_FUNC RESULT scan_en ([01]) registers ([0-9]+) register_errors ([0-9]+) lines ([0-9]+)"
pattern+=" expected_lines ([0-9]+) bytes ([0-9]+) mismatches ([0-9]+) errors ([0-9]+)$"
[[ $line =~ $pattern ]] || fail "unparsed result '$line' in $log"
[ ${BASH_REMATCH[1]} = $scan_en ] || fail "the bench ran with scan_en ${BASH_REMATCH[1]}, not $scan_en"
registers=${BASH_REMATCH[2]}
register_errors=${BASH_REMATCH[3]}
lines=${BASH_REMATCH[4]}
expected_lines=${BASH_REMATCH[5]}
bytes=${BASH_REMATCH[6]}
mismatches=${BASH_REMATCH[7]}
errors=${BASH_REMATCH[8]}

# VERDICT
# Register mismatches count among the bench's errors, and byte mismatches are counted apart.
figures="scan_en $scan_en, test_mode 0, case $case_name, run $run_seconds s"
[ $build_seconds -gt 0 ] && figures+=", build $build_seconds s"
if [ $errors -eq 0 ] && [ $mismatches -eq 0 ] && [ $register_errors -eq 0 ] \
   && [ $registers -gt 0 ] && [ $expected_lines -gt 0 ] && [ $lines -eq $expected_lines ] \
   && [ $bytes -eq $((96 * expected_lines)) ]; then
  echo "scan_en_func: $registers registers read back, $lines lines and $bytes bytes equal to the model's"
  echo "scan_en_func: PASS $figures ($work)"
  exit 0
fi

grep -E " bench: register " $log | head -8
grep -E " bench: | spi: | out: " $log | grep -v " bench: register " | head -12
echo "scan_en_func: $register_errors of $registers registers differ, $lines of $expected_lines lines," \
  "$mismatches of $bytes bytes differ, $((errors - register_errors)) other errors"
fail "$figures ($log)"
