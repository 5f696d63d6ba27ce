#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

name=""
top=build/simcoe_bf/results/6_final.v
lane=build/bf_lane/results/6_final.v
lane_only=0
while [ $# -gt 0 ]; do
  case $1 in
    --name) name=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --lane) lane=$2; shift 2 ;;
    --lane-only) lane_only=1; shift ;;
    *) fail "unknown argument $1 (options: --top --lane --lane-only --name)" ;;
  esac
done
if [ -z "$name" ]; then
  name=$([ $lane_only = 1 ] && echo lane || echo chip)
fi
work=build/checks/scan_shift/$name
mkdir -p $work

# INPUTS
command -v verilator > /dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_models=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
pad_models=$kit/sg13g2_io/verilog/sg13g2_io.v
memories=(
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
)
for file in $cell_models $primitives $pad_models "${memories[@]}" tests/scan_cells.sv tests/scan_shift_tb.sv $lane; do
  [ -f $file ] || fail "missing $file"
done
[ $lane_only = 1 ] || [ -f $top ] || fail "missing $top"

# Both netlists are read from copies, because the flow can rewrite them during a run.
cp $lane $work/bf_lane.v
grep -q "^module bf_lane " $work/bf_lane.v || fail "$lane holds no module bf_lane"
if [ $lane_only = 0 ]; then
  case $top in
    *.odb)
      command -v openroad > /dev/null || fail "openroad not found"
      printf 'read_db %s\nwrite_verilog %s\n' $top $work/simcoe_bf.v > $work/write_netlist.tcl
      rm -f $work/simcoe_bf.v
      timeout 300 openroad -no_init -no_splash -threads 1 -exit $work/write_netlist.tcl \
        > $work/write_netlist.log 2>&1 || fail "no netlist from $top, see $work/write_netlist.log"
      ;;
    *) cp $top $work/simcoe_bf.v ;;
  esac
  grep -q "^module simcoe_bf " $work/simcoe_bf.v || fail "$top holds no module simcoe_bf"
fi

# CELL MODELS
# The kit's cell models take their inputs through the delayed nets of the
# timing checks, which only a timing simulator drives. The copy drops the
# specify blocks and reads the pins directly.
sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/\bdelayed_\([A-Za-z0-9_]*\)/\1/g' $cell_models > $work/cells.v
grep -q "delayed_\|specify" $work/cells.v && fail "timing checks left in the patched cell models"

# The pad pin is declared inout in every pad model, which Verilator treats as
# a driver on the chip's input ports. It is given its direction in the copy.
sed -e '/^\s*specify/,/^\s*endspecify/d' \
    -e '/^module sg13g2_IOPadIn /,/^endmodule/ s/^\(\s*\)inout\(\s\+pad;\)/\1input\2/' \
    -e '/^module sg13g2_IOPad\(Tri\)\?Out/,/^endmodule/ s/^\(\s*\)inout\(\s\+pad;\)/\1output\2/' \
    $pad_models > $work/pads.v

# EXPECTED LENGTHS
# Every cell with SCD and SCE pins is a scan flop and is on exactly one chain.
scan_masters=$(grep -E "^module sg13g2_\w+ \(.*\bSCD\b.*\)" $cell_models | grep -E "\bSCE\b" | awk '{print $2}')
[ -n "$scan_masters" ] || fail "no scan flop among the models in $cell_models"
pattern="^\s*($(echo $scan_masters | tr ' ' '|'))\s"
lane_flops=$(awk '/^module bf_lane /,/^endmodule/' $work/bf_lane.v | grep -cE "$pattern")
[ "$lane_flops" -gt 0 ] || fail "no scan flops in $lane"

if [ $lane_only = 1 ]; then
  chains=1
  total=$lane_flops
  echo "scan_shift: lane netlist $lane, $lane_flops scan flops"
else
  chains=4
  top_flops=$(awk '/^module simcoe_bf /,/^endmodule/' $work/simcoe_bf.v | grep -cE "$pattern")
  lanes=$(awk '/^module simcoe_bf /,/^endmodule/' $work/simcoe_bf.v | grep -cE "^\s*bf_lane\s")
  [ "$top_flops" -gt 0 ] || fail "no scan flops in $top"
  [ "$lanes" -gt 0 ] || fail "no bf_lane instance in $top"
  total=$((top_flops + lanes * lane_flops))
  echo "scan_shift: top netlist $top, $top_flops scan flops and $lanes lanes of $lane_flops"
fi
shortest=$((total / chains))
longest=$((shortest + (total % chains > 0 ? 1 : 0)))

# BUILD
if [ $lane_only = 1 ]; then
  sources=($primitives $work/cells.v $work/bf_lane.v tests/scan_shift_tb.sv)
  defines=(-DLANE_ONLY)
else
  sources=($primitives $work/cells.v $work/pads.v tests/scan_cells.sv "${memories[@]}"
           $work/bf_lane.v $work/simcoe_bf.v tests/scan_shift_tb.sv)
  defines=()
fi
parameters=(-GCHAINS=$chains -GLONGEST=$longest)
inputs=$( (cat "${sources[@]}"; echo "${defines[@]}" "${parameters[@]}") | sha256sum | cut -c1-16)
if [ -x $work/obj/scan_shift ] && [ "$(cat $work/build.stamp 2>/dev/null)" = "$inputs" ]; then
  echo "scan_shift: build unchanged ($inputs)"
else
  # The C++ is compiled without optimization, which takes two minutes off the
  # chip build and adds a few seconds to each run.
  rm -f $work/build.stamp
  timeout 1200 verilator --binary --timing -j 4 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-PINMISSING \
    --x-assign unique --x-initial unique "${defines[@]}" "${parameters[@]}" \
    --Mdir $work/obj --top-module scan_shift_tb -o scan_shift "${sources[@]}" > $work/build.log 2>&1 \
    || fail "does not build, see $work/build.log"
  echo $inputs > $work/build.stamp
fi

# SHIFT RUNS
# Verilator has no unknown value. Each run starts from another power-on state
# instead (all zeros, all ones, random), and an output bit that is still set
# by that state after the flush shows as a pattern error in one of them.
declare -A latency errors compared ones power_on_ones
for state in 0 1 2; do
  log=$work/run_$state.log
  timeout 300 $work/obj/scan_shift +verilator+rand+reset+$state +verilator+seed+1 > $log 2>&1
  status=$?
  [ $status -eq 124 ] && fail "time-out, see $log"
  [ $status -eq 0 ] || fail "simulation exit $status, see $log"
  grep -q "^SCAN DONE" $log || fail "no result in $log"
  for ((chain = 0; chain < chains; chain++)); do
    line=$(grep -E "^SCAN CHAIN $chain " $log)
    [[ $line =~ ^SCAN\ CHAIN\ $chain\ LATENCY\ ([0-9]+)\ ERRORS\ ([0-9]+)\ COMPARED\ ([0-9]+)\ ONES\ ([0-9]+)\ POWER_ON_ONES\ ([0-9]+)$ ]] \
      || fail "chain $chain: unparsed result '$line' in $log"
    latency[$state,$chain]=${BASH_REMATCH[1]}
    errors[$state,$chain]=${BASH_REMATCH[2]}
    compared[$state,$chain]=${BASH_REMATCH[3]}
    ones[$state,$chain]=${BASH_REMATCH[4]}
    power_on_ones[$state,$chain]=${BASH_REMATCH[5]}
  done
done

# VERDICT
state_names=(zeros ones random)
failures=()
sum=0
measured=$chains
for ((chain = 0; chain < chains; chain++)); do
  length=${latency[0,$chain]}
  problem=""
  for state in 0 1 2; do
    if [ ${errors[$state,$chain]} -ne 0 ]; then
      problem="pattern broken from power-on state ${state_names[$state]}, best fit at latency"
      problem+=" ${latency[$state,$chain]} with ${errors[$state,$chain]} of ${compared[$state,$chain]} bits wrong"
      problem+=" (${ones[$state,$chain]} ones)"
      break
    fi
    if [ ${latency[$state,$chain]} -ne $length ]; then
      problem="length ${latency[$state,$chain]} from power-on state ${state_names[$state]} against $length"
      break
    fi
  done
  if [ -z "$problem" ] && [ ${power_on_ones[0,$chain]} -ge ${power_on_ones[1,$chain]} ]; then
    problem="the power-on state does not reach the output"
  fi
  if [ -n "$problem" ]; then
    echo "scan_shift: chain $chain FAIL $problem"
    failures+=("chain $chain")
    measured=$((measured - 1))
    continue
  fi

  sum=$((sum + length))
  if [ $length -ne $shortest ] && [ $length -ne $longest ]; then
    echo "scan_shift: chain $chain length $length FAIL expected $shortest$([ $longest -ne $shortest ] && echo " or $longest")"
    failures+=("chain $chain")
  else
    echo "scan_shift: chain $chain length $length PASS"
  fi
done

if [ $measured -eq $chains ] && [ $sum -ne $total ]; then
  failures+=("chains hold $sum flops against $total scan flops in the netlists")
fi
if [ ${#failures[@]} -ne 0 ]; then
  joined=$(printf '%s, ' "${failures[@]}")
  fail "${joined%, } ($work)"
fi
cycles=$(grep -oE "^SCAN DONE [0-9]+" $work/run_0.log | awk '{print $3}')
echo "scan_shift: $([ $chains = 1 ] && echo "1 chain" || echo "$chains chains"), $total flops, $cycles shift cycles from each of 3 power-on states"
echo "scan_shift: PASS ($work)"
