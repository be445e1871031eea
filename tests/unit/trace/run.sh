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

# The block with the PHY model and the memories' models, for xtrig_out at the ports in reset
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
block_files=$(cd "$root" && python3 -c 'import json; print(" ".join(name for name in json.load(open("design.json"))["files"] if not name.startswith("views/")))') || {
  echo "FAIL: design.json could not be read"
  exit 1
}
block=""
for name in $block_files; do
  block="$block $root/$name"
done
run_bench tb_xtrig_reset "$root/tb/d2d_bench_pkg.sv" "$root/tb/d2d_rxphy.sv" $block "$root/tb/models/fakeregfile_64x64.v" \
  "$root/tb/models/fakeram7_256x32.v" "$ram_model" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -nospecify

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures of 6 trace unit benches"
  exit 1
fi
echo "PASS: 6 of 6 trace unit benches"
