#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "idle_power: FAIL $*"
  exit 1
}

name=idle_power
netlist=build/simcoe_bf/results/1_synth.v
lane_netlist=build/bf_lane/results/1_synth.v
spef=""
lane_spef=""
tree=.
while [ $# -gt 0 ]; do
  case $1 in
    --name) name=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --lane-netlist) lane_netlist=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --lane-spef) lane_spef=$2; shift 2 ;;
    --sources) tree=$2; shift 2 ;;
    *) fail "unknown argument $1 (options: --name --netlist --lane-netlist --spef --lane-spef --sources)" ;;
  esac
done
work=build/checks/$name
mkdir -p $work

# INPUTS
for tool in verilator sta python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
pad_liberty=$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
# The bench and RTL come from another tree with --sources, such as the ECO's patched copy.
memories=(
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $tree/tb/filter_sram_pkg.sv
  $tree/tb/sram_256x64_model.sv
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
)
bench=($tree/tb/spi_host.sv $tree/tb/adc_source.sv $tree/tb/out_monitor.sv $tree/tb/simcoe_bf_tb.sv)
for file in $cell_liberty $pad_liberty "${memories[@]}" "${bench[@]}" $netlist $lane_netlist $spef $lane_spef; do
  [ -f $file ] || fail "missing $file"
done
grep -q "^module simcoe_bf" $netlist || fail "$netlist holds no module simcoe_bf"
grep -q "^module bf_lane" $lane_netlist || fail "$lane_netlist holds no module bf_lane"
for file in $tree/rtl/*.sv; do
  [ $file -nt $netlist ] && echo "idle_power: note: $file is newer than $netlist"
done

# Both tools read copies, because the flow can rewrite the netlists during a run.
# A routed netlist names the nets and cells inside kept wrappers with a slash (u_clocks.u_adc_reset/
# net11398), which SAIF reads as its hierarchy separator. The copies spell it as two underscores,
# in the top's SPEF too, so that every name still matches.
sed -E ':again; s#(\\[^ /]*)/#\1__#; t again' $netlist > $work/netlist.v
cp $lane_netlist $work/lane_netlist.v
if [ -n "$spef" ]; then
  sed -E '/^\*[0-9]+ /s#/#__#g' $spef > $work/top.spef
  spef=$work/top.spef
fi
source_netlist=$netlist
source_sum=$(sha256sum < $netlist)
netlist=$work/netlist.v
lane_netlist=$work/lane_netlist.v

if [ -n "$spef" ] && [ -n "$lane_spef" ]; then
  estimate=""
elif [[ $source_netlist == *1_synth.v ]]; then
  estimate="estimate from the synthesized, unplaced netlist without parasitics or clock tree"
else
  estimate="estimate without parasitics"
fi

# CELL MODELS
# The kit's standard-cell Verilog does not build in Verilator, and its pad
# model declares the pad pin inout, so both come from the Liberty instead.
python3 tests/idle_power_cells.py $work/cells.v $cell_liberty $pad_liberty > $work/cells.log 2>&1 \
  || fail "cell models, see $work/cells.log"

# Activity is dumped only between the two times given, and the run stops there.
cat > $work/idle_power_top.sv << 'EOF'
`timescale 1ns/1ps
module idle_power_top;
  simcoe_bf_tb bench ();
  real   from_ns;
  real   to_ns;
  string saif;
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)
        && $value$plusargs("saif=%s", saif)) begin
      #(from_ns);
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER WINDOW %.0f %.0f", from_ns, to_ns);
      $finish;
    end
  end
endmodule
EOF

# GATE-LEVEL BENCH
sources=($work/cells.v "${memories[@]}" $lane_netlist $netlist "${bench[@]}" $work/idle_power_top.sv)
inputs=$(cat "${sources[@]}" | sha256sum | cut -c1-16)
if [ -x $work/obj/bench ] && [ "$(cat $work/build.stamp 2>/dev/null)" = "$inputs" ]; then
  echo "idle_power: bench build unchanged ($inputs)"
else
  rm -f $work/build.stamp
  echo "idle_power: building the gate-level bench, log in $work/build.log"
  timeout 1800 verilator --binary --timing --timescale 1ns/1ps -j 3 --build-jobs 3 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-PINMISSING \
    -DFUNCTIONAL --trace-saif --trace-underscore \
    --Mdir $work/obj --top-module idle_power_top -o bench "${sources[@]}" > $work/build.log 2>&1 \
    || fail "gate-level bench does not build, see $work/build.log"
  echo $inputs > $work/build.stamp
fi

# ACTIVITY AND POWER
declare -A power
for run in idle workload; do
  if [ $run = idle ]; then
    plusargs="+test=idle +case=workload"
    start=idle_start_ns
    end=idle_end_ns
  else
    plusargs="+test=workload +case=workload"
    start=window_start_ns
    end=window_end_ns
  fi

  timeout 900 $work/obj/bench $plusargs +period_ns=7.518 > $work/$run.log 2>&1
  [ $? -eq 124 ] && fail "$run run timed out, see $work/$run.log"
  verdict=$(grep -E "^BENCH (PASS|FAIL)" $work/$run.log | tail -1)
  [ "$verdict" = "BENCH PASS" ] || fail "$run run on the netlist: ${verdict:-no verdict}, see $work/$run.log"
  from_ns=$(grep -oE "^FIGURE $start [0-9]+" $work/$run.log | awk '{print $3}' | tail -1)
  to_ns=$(grep -oE "^FIGURE $end [0-9]+" $work/$run.log | awk '{print $3}' | tail -1)
  [ -n "$from_ns" ] && [ -n "$to_ns" ] || fail "$run run printed no $start and $end"

  rm -f $work/$run.raw.saif
  timeout 900 $work/obj/bench $plusargs +period_ns=7.518 +dump_from_ns=$from_ns +dump_to_ns=$to_ns \
    +saif=$work/$run.raw.saif > $work/$run.dump.log 2>&1
  grep -q "^POWER WINDOW $from_ns $to_ns" $work/$run.dump.log || fail "$run activity not dumped, see $work/$run.dump.log"
  python3 tests/idle_power_saif.py $work/$run.raw.saif $work/$run.saif $from_ns $to_ns > $work/$run.saif.log 2>&1 \
    || fail "$run activity: $(tail -1 $work/$run.saif.log)"
  rm -f $work/$run.raw.saif

  POWER_LIBERTY=$cell_liberty POWER_NETLIST=$netlist POWER_LANE_NETLIST=$lane_netlist \
    POWER_SPEF=$spef POWER_LANE_SPEF=$lane_spef POWER_SAIF=$work/$run.saif POWER_SCOPE=idle_power_top/bench/dut \
    timeout 900 sta -no_splash -no_init -exit tests/idle_power.tcl > $work/$run.power.log 2>&1
  status=$?
  [ $status -eq 0 ] || fail "sta exit $status on the $run activity, see $work/$run.power.log"
  grep -q "^Error" $work/$run.power.log && fail "sta error on the $run activity, see $work/$run.power.log"

  # Every standard-cell pin must take its activity from the run.
  annotated=$(awk '$1 == "saif" {print $2}' $work/$run.power.log)
  missing=$(awk '$1 == "unannotated" {print $2}' $work/$run.power.log)
  [ -n "$annotated" ] && [ -n "$missing" ] || fail "no annotation counts in $work/$run.power.log"
  [ "$missing" -eq 0 ] || fail "$missing pins without activity in the $run run, see $work/$run.power.log"

  # The Total column of Sequential, Combinational and Clock is standard-cell
  # power. Macro and Pad must stay zero, because those cells are black boxes.
  read sequential combinational clock macro pad < <(awk '
    $1 == "Sequential" {s = $5} $1 == "Combinational" {c = $5} $1 == "Clock" {k = $5}
    $1 == "Macro" {m = $5} $1 == "Pad" {p = $5}
    END {print s, c, k, m, p}' $work/$run.power.log)
  [ -n "$pad" ] || fail "power groups not found in $work/$run.power.log"
  awk -v m=$macro -v p=$pad 'BEGIN {exit !(m == 0 && p == 0)}' || fail "macro or pad power in $work/$run.power.log"
  power[$run]=$(awk -v s=$sequential -v c=$combinational -v k=$clock 'BEGIN {printf "%.4f", (s + c + k) * 1000}')
  echo "idle_power: test=$run, $start..$end = $from_ns..$to_ns ns, $annotated pins annotated," \
    "sequential $(awk -v x=$sequential 'BEGIN {printf "%.4f", x * 1000}') mW," \
    "combinational $(awk -v x=$combinational 'BEGIN {printf "%.4f", x * 1000}') mW," \
    "clock $(awk -v x=$clock 'BEGIN {printf "%.4f", x * 1000}') mW"
done

# RATIO
ratio=$(awk -v i=${power[idle]} -v f=${power[workload]} 'BEGIN {if (f <= 0) exit 1; printf "%.2f", 100 * i / f}') \
  || fail "no full-load power"
[ "$(sha256sum < $source_netlist)" = "$source_sum" ] || echo "idle_power: note: $source_netlist changed during the run; figures are from the copy"
[ -n "$estimate" ] && echo "idle_power: note: $estimate, typical corner"
echo "idle_power_mw ${power[idle]}"
echo "full_power_mw ${power[workload]}"
echo "idle_ratio_pct $ratio"
if awk -v r=$ratio 'BEGIN {exit !(r <= 15)}'; then
  echo "idle_power: PASS (at most 15%)"
else
  echo "idle_power: FAIL idle_ratio_pct $ratio is over 15%"
  exit 1
fi
