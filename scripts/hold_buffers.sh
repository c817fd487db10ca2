#!/bin/bash
# Hold buffer tables

# usage: scripts/hold_buffers.sh RELEASE PREHOLD [TRIAL]
# RELEASE, PREHOLD and TRIAL are flow variants under build/flow/results/asap7/rvc. RELEASE holds a complete
# build's 4_1_cts, 4_cts, 5_1_grt, 5_2_route_drt (with its SPEF), 5_2_route and 6_final (with its SPEF)
# databases; PREHOLD a 4_1_cts.odb built from the same placement with hold repair left out; TRIAL a 4_1_cts,
# 4_cts and 5_1_grt of a changed flow. With PREHOLD given as -, the tree before hold repair is not timed:
# each buffer goes to the first of its endpoints, with that endpoint's worst path in the final database, and
# the columns of misses before repair are left out. Tables and reports go to HOLD_BUFFERS_OUT, by default
# build/hold_buffers.
set -euo pipefail
release=$1
prehold=$2
trial=${3:-}
out=${HOLD_BUFFERS_OUT:-build/hold_buffers}
if [ "$prehold" = "-" ] && [ -n "$trial" ]; then
  echo "hold_buffers: FAIL, a trial is classified against the tree before hold repair, which - leaves out"
  exit 1
fi
mkdir -p $out
results=build/flow/results/asap7/rvc
scripts=$(dirname "$0")

orfs() {
  local variant=$1
  shift
  make --no-print-directory -f ${FLOW_HOME:-/opt/orfs/flow}/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
    FLOW_VARIANT=$variant NUM_CORES=1 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*' "$@"
}

# slack VARIANT DATABASE MODE SDC PARASITICS CORNERS NAME [LIBRARY VTS]
slack() {
  local name=$7
  if [ -s $out/$name.start.rpt ]; then
    echo "hold_buffers: $name done before, kept"
    return
  fi
  echo "hold_buffers: timing $2 of $1 in $3 ($4) at $6 on $5 parasitics"
  HOLD_INPUT=$2 HOLD_MODE=$3 HOLD_SDC=$4 HOLD_PARASITICS=$5 HOLD_OUT=$PWD/$out/$name \
    orfs $1 run RUN_SCRIPT=scripts/hold_slack.tcl RUN_LOG_NAME_STEM=hold_slack_$name CORNERS="$6" \
    ASAP7_USE_VT="${8:-LVT SLVT}" > $out/$name.log 2>&1 || true
  grep -q "^hold_slack: startpoints written" $out/$name.log || { echo "hold_buffers: FAIL, $name did not finish"; exit 1; }
}

# hold buffers of each database
names() {
  if [ -s $out/$1_$2.holds.csv ]; then
    echo "hold_buffers: hold buffers of $1/$2 listed before, kept"
    return
  fi
  echo "hold_buffers: hold buffers of $1/$2"
  HOLD_NAMES_ODB=$results/$1/$2.odb HOLD_NAMES_OUT=$out/$1_$2.holds.csv \
    openroad -no_init -no_splash -exit -threads 1 $scripts/hold_buffer_names.tcl > $out/$1_$2.holds.log 2>&1 || true
  grep -q "^hold_buffer_names: [0-9]* hold buffers written" $out/$1_$2.holds.log \
    || { echo "hold_buffers: FAIL, no table for $1/$2"; exit 1; }
}
for database in 4_1_cts 4_cts 5_1_grt 5_2_route_drt 5_2_route 6_final; do
  names $release $database
done

# the release at FF, one corner a session, at each stage and routed
for mode in func shift; do
  slack $release 6_final.odb $mode signoff 6_final.spef BC release_final_$mode "LVT SLVT RVT"
  slack $release 5_2_route_drt.odb $mode signoff 5_2_route_drt.spef BC release_drt_$mode
  slack $release 5_1_grt.odb $mode signoff global_route BC release_grt_$mode
  slack $release 4_cts.odb $mode signoff placement BC release_cts_$mode
done
slack $release 4_cts.odb func signoff placement WC release_cts_func_SS
slack $release 5_1_grt.odb func signoff global_route WC release_grt_func_SS

# the tree before hold repair: one corner with sign-off's constraints, and both corners as the flow had them
before=()
if [ "$prehold" != "-" ]; then
  for mode in func shift; do
    slack $prehold 4_1_cts.odb $mode signoff placement BC prehold_${mode}_FF
    slack $prehold 4_1_cts.odb $mode flow placement "WC BC" prehold_${mode}_both
  done
  before=(--pick $out/prehold_func_both.start.rpt --pick $out/prehold_shift_both.start.rpt
    --count "FF, func" $out/prehold_func_FF.start.rpt
    --count "FF, shift" $out/prehold_shift_FF.start.rpt
    --count "FF, either" $out/prehold_func_FF.start.rpt,$out/prehold_shift_FF.start.rpt
    --count "both corners, either" $out/prehold_func_both.start.rpt,$out/prehold_shift_both.start.rpt)
fi

echo "hold_buffers: classifying"
python3 $scripts/hold_buffers.py \
  --session "clock tree stage" - $out/${release}_4_1_cts.holds.csv \
  --session "shift hold step" $out/${release}_4_1_cts.holds.csv $out/${release}_4_cts.holds.csv \
  --session "global route stage" $out/${release}_4_cts.holds.csv $out/${release}_5_1_grt.holds.csv \
  --session "routed ECO" $out/${release}_5_2_route_drt.holds.csv $out/${release}_5_2_route.holds.csv \
  --final $out/${release}_6_final.holds.csv \
  --routed $out/release_final_func.start.rpt $out/release_final_shift.start.rpt \
  --clocks $out/release_final_func.clocks --divider 'u_clkrst.divider_q$_SDFF_PN0_' \
  "${before[@]}" --margin 15 --csv $out/buffers.csv --rst $out/buffers.rst

echo "hold_buffers: slack change from each stage to the routed databases"
python3 $scripts/hold_margin.py \
  --pair "tree to global route, func" $out/release_cts_func.start.rpt $out/release_grt_func.start.rpt \
  --pair "tree to global route, shift" $out/release_cts_shift.start.rpt $out/release_grt_shift.start.rpt \
  --pair "global route to router's database, func" $out/release_grt_func.start.rpt $out/release_drt_func.start.rpt \
  --pair "global route to router's database, shift" $out/release_grt_shift.start.rpt $out/release_drt_shift.start.rpt \
  --pair "global route to final, func" $out/release_grt_func.start.rpt $out/release_final_func.start.rpt \
  --pair "global route to final, shift" $out/release_grt_shift.start.rpt $out/release_final_shift.start.rpt \
  --pair "tree to final, func" $out/release_cts_func.start.rpt $out/release_final_func.start.rpt \
  --pair "tree to final, shift" $out/release_cts_shift.start.rpt $out/release_final_shift.start.rpt \
  --rst $out/margin.rst

if [ -n "$trial" ]; then
  for database in 4_1_cts 4_cts 5_1_grt; do
    names $trial $database
  done
  for mode in func shift; do
    slack $trial 4_cts.odb $mode signoff placement BC trial_cts_$mode
    slack $trial 5_1_grt.odb $mode signoff global_route BC trial_grt_$mode
  done
  slack $trial 4_cts.odb func signoff placement WC trial_cts_func_SS
  slack $trial 5_1_grt.odb func signoff global_route WC trial_grt_func_SS

  echo "hold_buffers: classifying the trial's buffers"
  python3 $scripts/hold_buffers.py \
    --session "clock tree stage" - $out/${trial}_4_1_cts.holds.csv \
    --session "shift hold step" $out/${trial}_4_1_cts.holds.csv $out/${trial}_4_cts.holds.csv \
    --session "global route stage" $out/${trial}_4_cts.holds.csv $out/${trial}_5_1_grt.holds.csv \
    --final $out/${trial}_5_1_grt.holds.csv \
    --routed $out/trial_grt_func.start.rpt $out/trial_grt_shift.start.rpt \
    --clocks $out/release_final_func.clocks --divider 'u_clkrst.divider_q$_SDFF_PN0_' \
    --pick $out/prehold_func_both.start.rpt --pick $out/prehold_shift_both.start.rpt \
    --count "FF, either" $out/prehold_func_FF.start.rpt,$out/prehold_shift_FF.start.rpt \
    --count "both corners, either" $out/prehold_func_both.start.rpt,$out/prehold_shift_both.start.rpt \
    --margin 15 --csv $out/trial_buffers.csv --rst $out/trial_buffers.rst

  echo "hold_buffers: slack change of the trial from the tree to global routing"
  python3 $scripts/hold_margin.py \
    --pair "trial, tree to global route, func" $out/trial_cts_func.start.rpt $out/trial_grt_func.start.rpt \
    --pair "trial, tree to global route, shift" $out/trial_cts_shift.start.rpt $out/trial_grt_shift.start.rpt \
    --rst $out/trial_margin.rst

  echo "hold_buffers: slack at each stage, release and trial"
  python3 $scripts/hold_summary.py \
    --row "run 18, after the tree" $out/release_cts_func $out/release_cts_shift $out/release_cts_func_SS \
    --row "trial, after the tree" $out/trial_cts_func $out/trial_cts_shift $out/trial_cts_func_SS \
    --row "run 18, global route" $out/release_grt_func $out/release_grt_shift $out/release_grt_func_SS \
    --row "trial, global route" $out/trial_grt_func $out/trial_grt_shift $out/trial_grt_func_SS \
    --rst $out/stages.rst
  grep -h "^hold_buffer_names: [0-9]* cells" $out/${release}_4_cts.holds.log $out/${release}_5_1_grt.holds.log \
    $out/${trial}_4_cts.holds.log $out/${trial}_5_1_grt.holds.log
fi
echo "hold_buffers: PASS, tables in $out"
