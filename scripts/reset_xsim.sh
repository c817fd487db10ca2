#!/usr/bin/env bash
# Reset X simulation

set -euo pipefail
cd "$(dirname "$0")/.."

work=build/scan/reset
rtl_dir=rtl
skip=""
while [ $# -gt 0 ]; do
  case $1 in
    --skip) skip=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --rtl) rtl_dir=$2; shift 2 ;;
    *) echo "reset_xsim: FAIL unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "reset_xsim: FAIL $1"
  exit 1
}

# tools and sources
for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
# Require Icarus 13, since Icarus 12 stops at the constant function parity_set that sets a localparam in rvc_crc16.sv.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "iverilog ${version:-of unknown version} is older than 13"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_files=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v)
for file in "${kit_files[@]}" tests/reset_xsim_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work"

# Map the kit's cell models, which carry the RVT names, to the LVT and SLVT names that the RTL uses.
for flavor in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "${kit_files[@]}" > "$work/kit_cells_$flavor.v"
done
echo "reset_xsim: kit cell models mapped to the _L and _SL names in $work"

# Put the package first, and the bench ahead of the RTL so that its time unit holds for the RTL too.
[ -f "$rtl_dir/rvc_pkg.sv" ] || fail "$rtl_dir/rvc_pkg.sv is missing"
rtl=("$rtl_dir/rvc_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v '/rvc_pkg.sv$'))
echo "reset_xsim: compiling ${#rtl[@]} RTL files with iverilog -g2012"
if ! iverilog -g2012 -o "$work/reset_xsim.vvp" -s reset_xsim_tb tests/reset_xsim_tb.sv "${rtl[@]}" sim/*.sv \
    "$work/kit_cells_L.v" "$work/kit_cells_SL.v" > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" | tail -20
  fail "iverilog could not build the RTL, see $work/compile.log"
fi

# Simulate each release order from an unknown state, and pass only when every order passes.
orders=(core_cfg_rx rx_together rx_cfg_core rx_core_cfg)
plusargs=()
[ -n "$skip" ] && plusargs+=("+skip=$skip")
failed=()
for order in "${orders[@]}"; do
  echo "reset_xsim: simulating the release order $order${skip:+ with $skip never asserted}"
  log="$work/reset_xsim_$order.log"
  vvp -n "$work/reset_xsim.vvp" "+order=$order" "${plusargs[@]}" | tee "$log" | grep --line-buffered "^reset_xsim_tb\|^RESET" || true
  if grep -q "^RESET XSIM PASS$" "$log" && ! grep -q "FAIL" "$log"; then
    echo "reset_xsim: $order passes"
  else
    failed+=("$order")
  fi
done
[ ${#failed[@]} -eq 0 ] || fail "the release orders ${failed[*]} did not pass, see $work/reset_xsim_*.log"
echo "reset_xsim: PASS"
