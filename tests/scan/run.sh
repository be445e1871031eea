#!/bin/sh
# Scan flush of the stitched netlist: every chain shifts a pattern through with the PHY's
# lock high and low, and the same flush on a copy with one chain cut must fail.
# Usage: tests/scan/run.sh [netlist]; exits non-zero when a run fails or cannot run.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
netlist=${1:-build/final/d2dcap.v}
out=${SCAN_DIR:-build/scan}
threads=${SCAN_THREADS:-2}
chains=16
mkdir -p "$out/cells" || exit 2
command -v poppy > /dev/null || { echo "FAIL scan: the simulator poppy was not found"; exit 2; }
[ -f "$netlist" ] || { echo "FAIL scan: netlist $netlist not found"; exit 2; }
echo "netlist $netlist, written $(date -r "$netlist" '+%Y-%m-%d %H:%M')"

# Cell models: the kit's combinational models and our sequential ones, copied for each
# threshold flavour, since the kit ships the regular threshold's only
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for group in AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  [ -f "$kit/asap7sc7p5t_$group.v" ] || { echo "FAIL scan: kit model $group missing in $kit"; exit 2; }
done
: > "$out/cells/models.f"
for flavour in R L SL; do
  for group in AO OA SIMPLE INVBUF; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v > "$out/cells/${group}_$flavour.v"
    echo "-v $out/cells/${group}_$flavour.v" >> "$out/cells/models.f"
  done
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" tests/scan/seq_cells.v > "$out/cells/seq_$flavour.v"
  echo "-v $out/cells/seq_$flavour.v" >> "$out/cells/models.f"
done

# Chains traced in the netlist: length and the inversions along each
echo "chains of $netlist:"
if ! python3 tests/scan/chains.py "$netlist" $chains "$out/chains.txt"; then
  echo "FAIL scan: the chains could not be traced"
  exit 1
fi

# A copy with one chain cut: the last flop of chain 3 takes a constant at its scan input
cut=$(awk '$1 == 3 {print $6}' "$out/chains.txt")
if ! python3 - "$netlist" "$out/cut.v" "$cut" <<'PY'
import re
import sys

source, target, name = sys.argv[1:4]
text = open(source).read()
start = text.find(" " + name + " ")
end = text.find(";", start)
if start < 0 or end < 0:
    sys.exit("flop %s not found" % name)
statement, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit("flop %s has %d scan inputs" % (name, count))
open(target, "w").write(text[:start] + statement + text[end:])
PY
then
  echo "FAIL scan: the cut copy could not be made"
  exit 2
fi

# name, netlist, plusargs, expected outcome
failed=0
while read -r name design plusargs expected; do
  log="$out/$name.log"
  timeout 3600 poppy sim -nospecify --threads "$threads" --build-threads "$threads" --top scan_flush_tb \
    -f "$out/cells/models.f" tb/models/fakeregfile_64x64.v tb/models/fakeram7_256x32.v \
    tb/models/fakeram_256x128.v tests/scan/phy_shift_model.sv "$design" tests/scan/scan_flush_tb.sv \
    +chains="$out/chains.txt" $plusargs > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^SCAN FLUSH PASS' "$log"; then
    outcome=pass
  elif [ $status -ne 0 ] && grep -q '^SCAN FLUSH FAIL' "$log"; then
    outcome=fail
  else
    outcome="broken (exit $status, no verdict line)"
  fi
  if [ "$outcome" = "$expected" ]; then
    echo "PASS scan $name: flush ended in $outcome as expected"
  else
    echo "FAIL scan $name: flush ended in $outcome, expected $expected (log $log)"
    failed=1
  fi
  grep -e '^chain' -e '^SCAN' "$log" | sed 's/^/  /'
done <<RUNS
lock_high $netlist +lock=1 pass
lock_low $netlist +lock=0 pass
cut_chain $out/cut.v +lock=1 fail
RUNS

[ $failed -eq 0 ]
