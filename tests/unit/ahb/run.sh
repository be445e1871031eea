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

# name, hclk period, clk period, clk phase (ps), N_MATCH, seed, and the power-up value of the
# slave's taken_q, state (0 IDLE, 1 START, 2 REQUEST, 3 ERROR), hreadyout_q and hresp_q flops
failed=0
while read -r name hclk clk phase matchers seed power_up; do
  log="$logs/$name.log"
  poppy sim -f "$list" --top tb_ahb --threads 1 --build-threads 1 --seed "$seed" -G N_MATCH="$matchers" \
    +HCLK_PS="$hclk" +CLK_PS="$clk" +CLK_PHASE_PS="$phase" +POWER_UP="$power_up" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -q '^tb_ahb: PASS' "$log"; then
    echo "ahb $name: $(grep '^tb_ahb: .* checks' "$log")"
  else
    echo "ahb $name: FAIL (exit $status), see $log"
    failed=1
  fi
done <<RUNS
design_ratio 2500 741 137 12 1 11101
close_ratio 2500 2300 911 12 2 10100
fast_hclk 1000 1900 333 12 3 11001
slow_hclk 5000 700 2041 12 4 01101
fewest_matchers 2500 741 59 3 5 10001
most_matchers 2500 741 1203 14 6 11111
RUNS

exit $failed
