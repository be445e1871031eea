#!/bin/sh
# Framing-error count of the lane map against the reference model; exits non-zero on any failure
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 2
out=${FRAMING_TEST_DIR:-$root/build/unit/framing}
mkdir -p "$out"
command -v poppy > /dev/null || { echo "FAIL framing_tb: poppy not found"; exit 2; }

log=$out/framing_tb.log
poppy sim rtl/d2d_pkg.sv rtl/d2d_lane_map.sv tests/unit/framing/framing_tb.sv --top framing_tb --seed 1 > "$log" 2>&1
status=$?
grep 'framing_tb: scenario' "$log" | sed 's/^ERROR: [^ ]* //'
if [ $status -eq 0 ] && grep -q '^framing_tb: PASS' "$log"; then
  echo "PASS framing_tb: $(grep '^framing_tb: PASS' "$log")"
  exit 0
fi
echo "FAIL framing_tb (exit $status, log $log)"
exit 1
