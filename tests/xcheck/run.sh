#!/bin/sh
# Four-state X check of the RTL; the run must pass and each run without a reset must fail
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
out=${XCHECK_DIR:-build/xcheck}
mkdir -p "$out" || exit 2
command -v poppy > /dev/null || { echo "FAIL xcheck: the simulator poppy was not found"; exit 2; }
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for name in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
  [ -f "$cells/asap7sc7p5t_$name.v" ] || { echo "FAIL xcheck: kit cell models missing in $cells"; exit 2; }
done

# RTL from design.json; the PHY stub and the memories take the bench's models
if ! python3 - "$out/files.f" <<'PY'
import json
import re
import sys

design = json.load(open("design.json"))
macros = set(design["macros"])
lines = ["tb/d2d_bench_pkg.sv", "tb/d2d_rxphy.sv"]
for name in design["files"]:
    defined = set(re.findall(r"^\s*module\s+(\w+)", open(name).read(), re.M))
    if not defined & macros:
        lines.append(name)
lines += ["tb/models/fakeregfile_64x64.v", "tb/models/fakeram7_256x32.v", "tb/models/fakeram_256x128.v"]
lines.append("tests/xcheck/xcheck_tb.sv")
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PY
then
  echo "FAIL xcheck: design.json could not be read"
  exit 2
fi
for name in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
  echo "-v $cells/asap7sc7p5t_$name.v" >> "$out/files.f"
done

# name, plusargs, expected outcome
failed=0
while read -r name plusargs expected; do
  log="$out/$name.log"
  # shellcheck disable=SC2086
  timeout 900 poppy sim -f "$out/files.f" --top d2dcap_xcheck_tb -nospecify --threads 1 --build-threads 2 \
    $plusargs > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -q '^XCHECK PASS' "$log"; then
    outcome=pass
  elif [ "$status" -ne 0 ] && grep -q '^XCHECK ERROR' "$log"; then
    outcome=fail
  else
    outcome="broken (exit $status, no verdict line)"
  fi
  if [ "$outcome" = "$expected" ]; then
    echo "PASS xcheck $name: run ended in $outcome as expected ($(grep -m1 -e 'judged' -e 'XCHECK ERROR' "$log"))"
  else
    echo "FAIL xcheck $name: run ended in $outcome, expected $expected (log $log)"
    failed=1
  fi
done <<RUNS
reset +run=reset pass
no_core_reset +skip_core_reset fail
no_fabric_reset +skip_fabric_reset fail
RUNS

[ $failed -eq 0 ]
