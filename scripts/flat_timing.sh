#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "flat_timing: FAIL $*"
  exit 1
}

usage="options: --name --cells (signoff or kit) --work --top-netlist --top-odb --top-spef (or none) --extract-from --lane-netlist --lane-spef --lane-abstract --modes --corners --jobs"
name=final
work_root=build/checks/flat
top_netlist=build/simcoe_bf/results/6_final.v
top_odb=""
top_spef=build/simcoe_bf/results/6_final.spef
extract_from=""
lane_netlist=build/bf_lane/results/6_final.v
lane_spef=build/bf_lane/results/6_final.spef
lane_abstract=build/bf_lane/abstract
modes="func shift capture"
corners="slow fast"
jobs=4
cells=signoff
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value ($usage)"
  case $1 in
    --name) name=$2 ;;
    --cells) cells=$2 ;;
    --work) work_root=$2 ;;
    --top-netlist) top_netlist=$2 ;;
    --top-odb) top_odb=$2 ;;
    --top-spef) top_spef=$2 ;;
    --extract-from) extract_from=$2 ;;
    --lane-netlist) lane_netlist=$2 ;;
    --lane-spef) lane_spef=$2 ;;
    --lane-abstract) lane_abstract=$2 ;;
    --modes) modes=$2 ;;
    --corners) corners=$2 ;;
    --jobs) jobs=$2 ;;
    *) fail "unknown argument $1 ($usage)" ;;
  esac
  shift 2
done
[[ $name =~ ^[A-Za-z0-9_-]+$ ]] || fail "--name $name: letters, digits, _ and - only"
[[ $jobs =~ ^[1-4]$ ]] || fail "--jobs $jobs: 1 to 4"
[[ $cells =~ ^(signoff|kit)$ ]] || fail "--cells $cells: signoff or kit"
work=$work_root/$name
for file in $top_netlist $top_spef $top_odb $extract_from $lane_netlist $lane_spef; do
  case $(realpath -m $file) in
    $(realpath -m $work)/*) fail "$file lies in $work, which every run empties first" ;;
  esac
done
rm -rf $work
mkdir -p $work

# INPUTS
for tool in sta awk timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for mode in $modes; do
  [ -f flow/simcoe_bf/$mode.sdc ] || fail "no SDC for mode $mode (flow/simcoe_bf/$mode.sdc)"
done
for corner in $corners; do
  [[ $corner =~ ^(slow|fast)$ ]] || fail "unknown corner $corner (slow or fast)"
  [ -f $lane_abstract/bf_lane_$corner.lib ] || fail "missing $lane_abstract/bf_lane_$corner.lib"
done

# The flow writes the top's SPEF when it finishes. Without it the final database is extracted
# here, with the kit's rules as the flow uses them.
if [ "$top_spef" = build/simcoe_bf/results/6_final.spef ] && [ ! -f $top_spef ] && [ -z "$extract_from" ] \
    && [ -f build/simcoe_bf/results/6_final.odb ]; then
  extract_from=build/simcoe_bf/results/6_final.odb
fi
for file in $lane_netlist $lane_spef $top_odb $extract_from; do
  [ -f $file ] || fail "missing $file"
done
if [ -n "$extract_from" ]; then
  command -v openroad > /dev/null || fail "openroad not found"
  rules=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  [ -f $rules ] || fail "missing $rules"
  top_spef=$work/extracted.spef
  cat > $work/extract.tcl << EOF
read_db $extract_from
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $top_spef
EOF
  openroad -exit -no_init -no_splash -threads $jobs $work/extract.tcl > $work/extract.log 2>&1 \
    || fail "extraction of $extract_from, see $work/extract.log"
fi
if [ "$top_spef" != none ]; then
  [ -f $top_spef ] || fail "missing $top_spef"
fi

# The netlist is written from the database, without fill, tap and bond cells. The antenna
# diodes stay in, because the extracted SPEF names their pins, which the flow's own netlist
# leaves out.
if [ -n "$top_odb" ]; then
  command -v openroad > /dev/null || fail "openroad not found"
  top_netlist=$work/top_netlist.v
  cat > $work/write_netlist.tcl << EOF
read_db $top_odb
set removed {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    if {[string match {*SPACER} [\$master getType]] || [\$master getType] in {COVER CORE_WELLTAP}
        || [string match ENDCAP* [\$master getType]]} {
      lappend removed [\$master getName]
    }
  }
}
write_verilog -remove_cells \$removed $top_netlist
EOF
  openroad -exit -no_init -no_splash -threads 1 $work/write_netlist.tcl > $work/write_netlist.log 2>&1 \
    || fail "netlist from $top_odb, see $work/write_netlist.log"
fi
[ -f $top_netlist ] || fail "missing $top_netlist"
grep -q "^module simcoe_bf" $top_netlist || fail "$top_netlist holds no module simcoe_bf"
grep -q "^module bf_lane" $lane_netlist || fail "$lane_netlist holds no module bf_lane"

# Lanes are found by instance name, whatever module they name, so that one left unlinked is
# still held to the lane netlist.
lanes=$(sed -n 's/^ *[A-Za-z_][A-Za-z0-9_]* \(u_lane_[0-9][0-9]*\) (.*/\1/p' $top_netlist | sort -V | paste -sd ' ')
[ -n "$lanes" ] || fail "$top_netlist holds no instance u_lane_N"

development=""
if [ "$top_spef" = none ]; then
  development="development run: the top's nets carry no parasitics, so these are no sign-off figures"
fi

# PARASITICS
# Each SPEF is the flow's one extraction with the kit's nominal rules. The corners scale its
# capacitance, by the factors that the lane's timing views and sign-off's extraction use.
scale_spef() {
  awk -v factor=$3 '
    !done && /^\*C_UNIT / { printf "*C_UNIT %.6g %s\n", $2 * factor, $3; done = 1; next }
    { print }
    END { if (!done) exit 3 }
  ' $1 > $2
}

mkdir -p $work/spef
for corner in $corners; do
  factor=$([ $corner = slow ] && echo 1.12 || echo 0.88)
  scale_spef $lane_spef $work/spef/bf_lane_$corner.spef $factor || fail "no C_UNIT in $lane_spef"
  if [ "$top_spef" != none ]; then
    scale_spef $top_spef $work/spef/simcoe_bf_$corner.spef $factor || fail "no C_UNIT in $top_spef"
  fi
done

# SESSIONS
run_session() {
  local view=$1 mode=$2 corner=$3
  local session=$work/${view}_${mode}_$corner
  local spef=none
  [ "$top_spef" = none ] || spef=$work/spef/simcoe_bf_$corner.spef
  mkdir -p $session
  FLAT_CELLS=$cells FLAT_VIEW=$view FLAT_MODE=$mode FLAT_CORNER=$corner \
    FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$spef FLAT_LANE_NETLIST=$lane_netlist \
    FLAT_LANE_SPEF=$work/spef/bf_lane_$corner.spef FLAT_LANE_LIBERTY=$lane_abstract/bf_lane_$corner.lib \
    FLAT_LANES="$lanes" FLAT_REPORTS=$session FLAT_THREADS=1 \
    timeout 3600 sta -no_init -no_splash -exit scripts/flat_timing.tcl > $session/sta.log 2>&1
  echo $? > $session/status
}

started=$(date +%s)
for mode in $modes; do
  for corner in $corners; do
    for view in flat abstract; do
      while [ $(jobs -rp | wc -l) -ge $jobs ]; do
        wait -n
      done
      run_session $view $mode $corner &
    done
  done
done
wait

# RESULTS
number='^-?[0-9]+(\.[0-9]+)?$'
failures=()
declare -A figure
for mode in $modes; do
  for corner in $corners; do
    for view in flat abstract; do
      session=$work/${view}_${mode}_$corner
      log=$session/sta.log
      status=$(cat $session/status 2>/dev/null || echo none)
      if [ "$status" != 0 ]; then
        reason=$(grep -m1 "^flat_timing: FAIL" $log | sed 's/^flat_timing: FAIL //')
        [ -n "$reason" ] || reason="exit status $status (124 is the time-out), see $log"
        failures+=("$view $mode $corner: $reason")
        continue
      fi
      line=$(grep "^flat_timing_result " $log)
      grep -q "^flat_timing: session done$" $log || { failures+=("$view $mode $corner: unfinished, see $log"); continue; }
      [ $(grep -c "^flat_timing_result " $log) = 1 ] || { failures+=("$view $mode $corner: no single result line"); continue; }
      for key in setup_wns setup_tns hold_wns hold_tns unconstrained top_unannotated pad_nets; do
        value=$(echo "$line" | tr ' ' '\n' | sed -n "s/^$key=//p")
        if [[ ! $value =~ $number ]]; then
          failures+=("$view $mode $corner: $key '$value' not understood")
          value=unparsed
        fi
        figure[$view,$mode,$corner,$key]=$value
      done
      for branch in top $lanes sram; do
        clock=$(grep "^flat_timing_clock branch=$branch " $log)
        max=$(echo "$clock" | tr ' ' '\n' | sed -n 's/^max=//p')
        skew=$(echo "$clock" | tr ' ' '\n' | sed -n 's/^skew=//p')
        if [[ ! $max =~ $number ]] || [[ ! $skew =~ $number ]]; then
          failures+=("$view $mode $corner: clock branch $branch not understood")
          max=unparsed
          skew=unparsed
        fi
        figure[$view,$mode,$corner,$branch]="$max($skew)"
      done
      for lane in $lanes; do
        for side in inputs outputs; do
          boundary=$(grep "^flat_timing_boundary lane=$lane side=$side " $log)
          for check in setup hold; do
            value=$(echo "$boundary" | tr ' ' '\n' | sed -n "s/^$check=//p")
            if [[ ! $value =~ $number ]] && [ "$value" != none ]; then
              failures+=("$view $mode $corner: $lane $side $check slack '$value' not understood")
              value=unparsed
            fi
            figure[$view,$mode,$corner,$lane,$side,$check]=$value
          done
        done
      done
    done
  done
done

pair() {
  echo "${figure[flat,$1,$2,$3]:-none}/${figure[abstract,$1,$2,$3]:-none}"
}

echo "flat_timing: top $top_netlist, SPEF $top_spef"
echo "flat_timing: lane $lane_netlist, SPEF $lane_spef, at $lanes"
echo "flat_timing: standard cells as read by $([ $cells = kit ] && echo "the kit (revision 0.1.4)" || echo "sign-off (the flow platform's copy, revision 0.1.3)")"
echo "flat_timing: wire capacitance scaled by 1.12 at slow and 0.88 at fast, lane abstracts from $lane_abstract"
[ -z "$development" ] || echo "flat_timing: $development"
echo
echo "Each figure is flat/abstract, in ns. Setup counts every max-delay check, hold every min-delay check."
printf "%-8s %-5s %-17s %-21s %-17s %-21s %-13s\n" mode corner setup_wns setup_tns hold_wns hold_tns unconstrained
for mode in $modes; do
  for corner in $corners; do
    printf "%-8s %-5s %-17s %-21s %-17s %-21s %-13s\n" $mode $corner "$(pair $mode $corner setup_wns)" \
      "$(pair $mode $corner setup_tns)" "$(pair $mode $corner hold_wns)" "$(pair $mode $corner hold_tns)" \
      "$(pair $mode $corner unconstrained)"
  done
done
echo
echo "Latest core_clk latency (spread within the branch), flat/abstract, in ns. Behind an abstract a"
echo "lane is its clock pin."
branches="top $lanes sram"
printf "%-8s %-5s" mode corner
printf " %-27s" $branches
echo
for mode in $modes; do
  for corner in $corners; do
    printf "%-8s %-5s" $mode $corner
    for branch in $branches; do
      printf " %-27s" "$(pair $mode $corner $branch)"
    done
    echo
  done
done
echo
echo "Worst slack through each lane's inputs and outputs, flat/abstract, in ns (none: no constrained"
echo "path). The abstract's figures rest on its timing arcs, so a gap here is the view's error."
printf "%-8s %-5s %-9s %-8s %-17s %-17s\n" mode corner lane side setup hold
for mode in $modes; do
  for corner in $corners; do
    for lane in $lanes; do
      for side in inputs outputs; do
        printf "%-8s %-5s %-9s %-8s %-17s %-17s\n" $mode $corner $lane $side \
          "$(pair $mode $corner $lane,$side,setup)" "$(pair $mode $corner $lane,$side,hold)"
      done
    done
  done
done
echo
echo "Worst flat paths (slack in ns, startpoint, endpoint):"
for mode in $modes; do
  for corner in $corners; do
    sed -n "s/^flat_timing_path /  $mode $corner /p" $work/flat_${mode}_$corner/sta.log 2>/dev/null
  done
done
echo
echo "Drivers left without parasitics, flat/abstract: top (only without the top's SPEF), port to pad:"
for mode in $modes; do
  for corner in $corners; do
    echo "  $mode $corner $(pair $mode $corner top_unannotated), $(pair $mode $corner pad_nets)"
  done
done
echo "Paths, unconstrained endpoints and constraints as read: $work/VIEW_MODE_CORNER/"
echo "Run time: $(( $(date +%s) - started )) s for the sessions, $jobs at a time"

# VERDICT
# Only the flat figures are judged. The abstract ones are there to compare against.
for mode in $modes; do
  for corner in $corners; do
    for check in setup_wns hold_wns; do
      value=${figure[flat,$mode,$corner,$check]:-}
      if [[ $value =~ $number ]] && awk -v value=$value 'BEGIN { exit !(value < 0) }'; then
        failures+=("flat $mode $corner: ${check%_wns} slack $value ns")
      fi
    done
  done
done
if [ ${#failures[@]} -gt 0 ]; then
  for failure in "${failures[@]}"; do
    echo "flat_timing: FAIL $failure"
  done
  [ -z "$development" ] || echo "flat_timing: ($development)"
  exit 1
fi
echo "flat_timing: PASS${development:+ ($development)}"
