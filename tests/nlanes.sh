#!/usr/bin/env bash
# Runs the chip testbench against the reference model at N_LANES 3, 4 and 5.
# The bench may not override parameters, so each size builds from a copy of
# the top with its default changed, under build/nlanes/.
set -euo pipefail
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  tests/kit_cells.sv
  tests/kit_mux.sv
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  tb/filter_sram_pkg.sv
  tb/sram_256x64_model.sv
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
)
bench=(tb/spi_host.sv tb/adc_source.sv tb/out_monitor.sv tb/simcoe_bf_tb.sv)
runs=("+test=workload +case=workload" "+test=retrigger +case=retrigger" "+test=steer_edges +case=steer_edges")
status=0

for lanes in 3 4 5; do
  work=build/nlanes/$lanes
  mkdir -p $work
  sed -E "s/parameter int N_LANES = [0-9]+/parameter int N_LANES = $lanes/" rtl/simcoe_bf.sv > $work/simcoe_bf.sv
  grep -q "parameter int N_LANES = $lanes" $work/simcoe_bf.sv || { echo "nlanes: could not set N_LANES in the copy" >&2; exit 2; }
  rtl=$(grep -v simcoe_bf.sv rtl/files.f)
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-PINMISSING -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir $work/obj --top-module simcoe_bf_tb -o bench \
    "${models[@]}" $rtl $work/simcoe_bf.sv "${bench[@]}" > $work/build.log 2>&1 \
    || { echo "nlanes: N_LANES $lanes does not build, see $work/build.log"; status=1; continue; }
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/+test=//; s/ +case=.*//')
    $work/obj/bench $run +period_ns=7.518 > $work/$name.log 2>&1 || true
    verdict=$(grep -E "^BENCH (PASS|FAIL)" $work/$name.log | tail -1)
    cycles=$(grep -oE "FIGURE range_cycles [0-9]+" $work/$name.log | awk '{print $3}' | tail -1 || true)
    echo "nlanes: N_LANES $lanes $name: ${verdict:-no verdict} ${cycles:+range_cycles $cycles}"
    [ "$verdict" = "BENCH PASS" ] || status=1
  done
done
exit $status
