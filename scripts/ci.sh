#!/usr/bin/env bash
# Continuous integration steps

cd "$(dirname "$0")/.."
mkdir -p build
results=build/ci_results.txt
: > "$results"

# NUM_CORES, where it is set, caps the sign-off runs and the flow alike.
signoff_cores=${NUM_CORES:-8}
flow_cores=${NUM_CORES:-6}

# Run one step, report it and record its result.
step() {
  local name=$1
  shift
  echo "ci: start $name"
  local start=$SECONDS
  if "$@"; then
    echo "PASS $name" >> "$results"
    echo "ci: PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> "$results"
    echo "ci: FAIL $name ($((SECONDS - start)) s)"
  fi
}

# Judge the sign-off report of a partial run, which exits 0 when nothing ran too.
verdict() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" "$@" --out "$out" > "$out.log" 2>&1
  local status=$?
  cat "$out.log"
  [ "$status" -eq 0 ] && grep -q "^SIGNOFF PARTIAL" "$out.log" && ! grep -q "^FAIL" "$out.log"
}

# Simulation, proof and bench steps. The pytest suite, which builds its own bench on two cores, runs beside
# the sign-off bench step, with its output shown after it.
checks() {
  mkdir -p build/ci_logs
  step pytest python3 -m pytest -q -rxX tests > build/ci_logs/pytest.log 2>&1 &
  local pytest_job=$!
  step bench verdict signoff/rvc.toml build/signoff-ci-bench --only lock,design,bench,coverage,mutants -j "$signoff_cores"
  wait "$pytest_job"
  cat build/ci_logs/pytest.log
  step reset-sim scripts/reset_xsim.sh
  step reset-sim-cases bash -c '! scripts/reset_xsim.sh --skip rst_cfg_n --work build/scan/reset_skip'
  step tx-edge-proof make tx-edge-proof
}

# Flow to global placement and legalization, then the checks on the placed design side by side, each with its
# output in a log of its own shown in order.
flow() {
  step place make global-place NUM_CORES="$flow_cores"
  local placed=build/flow/results/asap7/rvc/base/3_3_place_legal.odb
  mkdir -p build/ci_logs
  step supply env ODB=$placed openroad -no_init -exit -no_splash scripts/check_supply.tcl > build/ci_logs/supply.log 2>&1 &
  step supply-cases bash -c "! env ODB=$placed EDIT=tests/cases/supply_cut.tcl openroad -no_init -exit -no_splash scripts/check_supply.tcl" \
    > build/ci_logs/supply-cases.log 2>&1 &
  step early verdict signoff/rvc.toml build/signoff-ci-early --early $placed > build/ci_logs/early.log 2>&1 &
  step floorplan make check-floorplan PLACED=$placed > build/ci_logs/floorplan.log 2>&1 &
  step floorplan-cases make check-floorplan-cases PLACED=$placed > build/ci_logs/floorplan-cases.log 2>&1 &
  wait
  cat build/ci_logs/supply.log build/ci_logs/supply-cases.log build/ci_logs/early.log build/ci_logs/floorplan.log \
    build/ci_logs/floorplan-cases.log
}

# Run the two groups side by side, the flow's output into a log shown at the end.
flow > build/ci_flow.log 2>&1 &
flow_job=$!
checks
wait "$flow_job"
echo "ci: flow steps"
cat build/ci_flow.log

# Count the steps, and fail on a missing group as well as on a failed step.
passed=$(grep -c "^PASS" "$results")
failed=$(grep -c "^FAIL" "$results")
grep "^FAIL" "$results" | sed 's/^FAIL /ci: failed step /'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 11 ]
