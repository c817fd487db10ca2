#!/usr/bin/env bash
# Continuous integration steps

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

# Run one step, report it and count it.
step() {
  local name=$1
  shift
  echo "ci: start $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($((SECONDS - start)) s)"
  fi
}

# Judge the sign-off report of a partial run, which exits 0 when nothing ran too.
verdict() {
  local out=$1
  shift
  signoff run signoff/rvc.toml "$@" --out "$out" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q "^SIGNOFF PARTIAL" "$out.log" && ! grep -q "^FAIL" "$out.log"
}

mkdir -p build
step model-tests python3 -m pytest -q tests/test_model.py
step bench verdict build/signoff-ci-bench --only lock,design,bench,coverage,mutants -j 8
step reset-sim scripts/reset_xsim.sh
step reset-sim-cases bash -c '! scripts/reset_xsim.sh --skip rst_cfg_n --work build/scan/reset_skip'
step tx-edge-proof make tx-edge-proof
step place make place
step supply env ODB=build/flow/results/asap7/rvc/base/3_place.odb openroad -no_init -exit -no_splash scripts/check_supply.tcl
step supply-cases bash -c '! env ODB=build/flow/results/asap7/rvc/base/3_place.odb EDIT=tests/cases/supply_cut.tcl openroad -no_init -exit -no_splash scripts/check_supply.tcl'
step early verdict build/signoff-ci-early --early build/flow/results/asap7/rvc/base/3_place.odb
step floorplan make check-floorplan
step floorplan-cases make check-floorplan-cases

for name in "${failures[@]}"; do
  echo "ci: failed step $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
