#!/bin/sh
# Runs the AHB slave and register file bench at several clock ratios and matcher counts.
# Usage: tests/unit/ahb/run.sh [log folder]; exits non-zero when a run fails or cannot run.

cd "$(dirname "$0")/../../.." || exit 2
logs=${1:-build/unit/ahb}
mkdir -p "$logs" || exit 2
command -v poppy > /dev/null || { echo "ahb: poppy not found"; exit 2; }

list="$logs/files.f"
cat > "$list" <<LIST
rtl/d2d_pkg.sv
rtl/d2d_sync.sv
rtl/d2d_rst_sync.sv
${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
rtl/d2d_clkgate.sv
tests/unit/ahb/icg_model.sv
rtl/d2d_ahb_slave.sv
rtl/d2d_csr.sv
tests/unit/ahb/tb_ahb.sv
LIST

# name, hclk period, clk period, clk phase (ps), N_MATCH, seed
failed=0
while read -r name hclk clk phase matchers seed; do
  log="$logs/$name.log"
  poppy sim -f "$list" --top tb_ahb --threads 1 --build-threads 1 --seed "$seed" -G N_MATCH="$matchers" \
    +HCLK_PS="$hclk" +CLK_PS="$clk" +CLK_PHASE_PS="$phase" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -q '^tb_ahb: PASS' "$log"; then
    echo "ahb $name: $(grep '^tb_ahb: .* checks' "$log")"
  else
    echo "ahb $name: FAIL (exit $status), see $log"
    failed=1
  fi
done <<RUNS
design_ratio 2500 741 137 12 1
close_ratio 2500 2300 911 12 2
fast_hclk 1000 1900 333 12 3
slow_hclk 5000 700 2041 12 4
fewest_matchers 2500 741 59 3 5
most_matchers 2500 741 1203 14 6
RUNS

exit $failed
