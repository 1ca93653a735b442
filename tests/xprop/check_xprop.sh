#!/usr/bin/env bash
# Four-state reset simulation of the top
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:?usage: check_xprop.sh BUILD_DIR [PLUSARG...]}
shift
mkdir -p "$work"

fail() {
  echo "xprop: $1"
  echo "xprop: FAIL"
  exit 1
}

# compile the RTL with the project's SRAM models
sources="rtl/encap_pkg.sv $(ls rtl/*.sv | grep -v encap_pkg.sv) $(ls sim/*.sv) tests/xprop/xprop_tb.sv"
echo "xprop: compiling $(echo $sources | wc -w) files with iverilog"
iverilog -g2012 -s xprop_tb -o "$work/xprop.vvp" $sources > "$work/compile.log" 2>&1 \
  || { tail -n 20 "$work/compile.log"; fail "iverilog failed"; }

# run, with a time limit, and take the bench's last line as the verdict
echo "xprop: simulating, log in $work/xprop.log"
timeout 600 vvp -n "$work/xprop.vvp" "$@" > "$work/xprop.log" 2>&1
status=$?
grep '^xprop:' "$work/xprop.log"
[ $status -eq 124 ] && fail "simulation ran past 600 s"
[ $status -eq 0 ] || fail "vvp exited with $status"
verdict=$(grep -E '^XPROP (PASS|FAIL)$' "$work/xprop.log" | tail -n 1)
[ "$verdict" = "XPROP PASS" ] || fail "bench verdict '${verdict:-none}'"
echo "xprop: PASS"
