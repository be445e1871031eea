#!/bin/sh
# Unit tests of the matchers, trigger sequencer with its control registers, and trace path; exits non-zero on any failure
# Usage: tests/unit/trace/run.sh [seed]

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
seed=${1:-1}

if ! command -v poppy >/dev/null 2>&1; then
  echo "FAIL: the simulator poppy is not on PATH"
  exit 1
fi

work=$(mktemp -d "${TMPDIR:-/tmp}/unit_trace.XXXXXX") || exit 1
trap 'rm -rf "$work"' EXIT

rtl="$root/rtl"
ram_model="$root/tb/models/fakeram_256x128.v"
failures=0

run_bench() {
  name=$1
  shift
  log="$work/$name.log"
  (cd "$work" && poppy sim --threads 1 --seed "$seed" "$@" "$here/$name.sv" --top "$name") >"$log" 2>&1
  status=$?
  grep '^FIGURE' "$log"
  if [ $status -eq 0 ] && grep -q "^PASS $name\$" "$log"; then
    echo "PASS $name (seed $seed)"
  else
    echo "FAIL $name (seed $seed, exit $status)"
    grep -E 'ERROR|Error|error' "$log" | head -20
    failures=$((failures + 1))
  fi
}

run_bench tb_match_bank "$rtl/d2d_pkg.sv" "$rtl/d2d_matcher.sv" "$rtl/d2d_match_bank.sv"
run_bench tb_trig_seq "$rtl/d2d_pkg.sv" "$rtl/d2d_matcher.sv" "$rtl/d2d_match_bank.sv" "$rtl/d2d_trig_seq.sv"
run_bench tb_trace_buf "$rtl/d2d_pkg.sv" "$rtl/d2d_trace_buf.sv" "$rtl/d2d_trace_ram.sv" "$ram_model"
run_bench tb_trace_out "$rtl/d2d_trace_out.sv"
run_bench tb_trig_ctrl "$rtl/d2d_pkg.sv" "$rtl/d2d_sync.sv" "$rtl/d2d_clkgate.sv" "$root/tests/unit/ahb/icg_model.sv" \
  "$rtl/d2d_csr.sv" "$rtl/d2d_trig_seq.sv"

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures of 5 trace unit benches"
  exit 1
fi
echo "PASS: 5 of 5 trace unit benches"
