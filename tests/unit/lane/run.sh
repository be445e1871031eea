#!/bin/sh
# Unit tests of the lane path under the simulator; exits non-zero on any failure
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${LANE_TEST_DIR:-$root/build/rtl_lane/unit}
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_models="$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v $cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v $cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
mkdir -p "$out"
failures=0

rtl=$root/rtl
fifo="$rtl/d2d_sync.sv $rtl/d2d_rst_sync.sv $cell_models $rtl/d2d_fifo_ram.sv $root/tb/models/fakeregfile_64x64.v $rtl/d2d_lane_fifo.sv"

# run NAME EXPECT FILES..: EXPECT is pass, or the text a failing run must report
run() {
  name=$1
  expect=$2
  shift 2
  log=$out/$name.log
  poppy sim "$@" --top "$name" --seed 1 > "$log" 2>&1
  status=$?
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "^$name: PASS" "$log"; then
      echo "PASS $name: $(grep "^$name: PASS" "$log" | head -1)"
    else
      echo "FAIL $name (exit $status, log $log)"
      failures=$((failures + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -q "$expect" "$log"; then
      echo "PASS $name: failed as it must ($expect)"
    else
      echo "FAIL $name: the run did not fail with $expect (exit $status, log $log)"
      failures=$((failures + 1))
    fi
  fi
}

missing=""
for model in $cell_models; do
  [ -f "$model" ] || missing="$missing $model"
done
if [ -n "$missing" ]; then
  echo "FAIL wrappers_tb: kit cell models not found:$missing"
  failures=$((failures + 1))
else
  run wrappers_tb pass "$rtl/d2d_clkgate.sv" "$rtl/d2d_clkmux.sv" "$rtl/d2d_rst_sync.sv" "$rtl/d2d_sync.sv" $cell_models \
    "$root/tests/unit/lane/wrappers_tb.sv"
fi
run fifo_ram_tb pass "$rtl/d2d_fifo_ram.sv" "$root/tb/models/fakeregfile_64x64.v" "$root/tests/unit/lane/fifo_ram_tb.sv"
run lane_fifo_tb pass $fifo "$root/tests/unit/lane/lane_fifo_tb.sv"
# run_random_sync LAG: the FIFO bench with the synchronizer model that takes a change near the
# edge one cycle late at random, and delays the pointer crossing by LAG more cycles
run_random_sync() {
  name=lane_fifo_tb
  log=$out/${name}_random_sync_lag$1.log
  poppy sim "$root/tests/unit/lane/sync_model/d2d_sync.sv" $(echo $fifo | tr ' ' '\n' | grep -v '/d2d_sync.sv') \
    "$root/tests/unit/lane/lane_fifo_tb.sv" --top $name --seed 7 +random_sync +sync_bus_lag=$1 > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^$name: PASS" "$log"; then
    echo "PASS ${name} with random synchronizer delay, pointer lag $1: $(grep "^$name: PASS" "$log" | head -1)"
  else
    echo "FAIL ${name} with random synchronizer delay, pointer lag $1 (exit $status, log $log)"
    failures=$((failures + 1))
  fi
}
run_random_sync 0
run_random_sync 1
run_random_sync 2
run lane_fifo_overflow_tb overflow_check $fifo "$root/tests/unit/lane/lane_fifo_overflow_tb.sv"
run deskew_tb pass "$rtl/d2d_pkg.sv" "$rtl/d2d_deskew.sv" "$root/tests/unit/lane/deskew_tb.sv"
run lane_map_tb pass "$rtl/d2d_pkg.sv" "$rtl/d2d_lane_map.sv" "$root/tests/unit/lane/lane_map_tb.sv"
run lane_map_restart_gap_tb restart_gap_same "$rtl/d2d_pkg.sv" "$rtl/d2d_lane_map.sv" "$root/tests/unit/lane/lane_map_restart_gap_tb.sv"
run lane_map_restart_gap_tb restart_gap_next "$rtl/d2d_pkg.sv" "$rtl/d2d_lane_map.sv" "$root/tests/unit/lane/lane_map_restart_gap_tb.sv"
run phy_regs_tb pass "$rtl/d2d_pkg.sv" "$rtl/d2d_phy_regs.sv" "$root/tests/unit/lane/phy_regs_tb.sv"
run sb_decode_tb pass "$rtl/d2d_pkg.sv" "$rtl/d2d_sb_decode.sv" "$root/tests/unit/lane/sb_decode_tb.sv"
run descramble_tb pass "$rtl/d2d_pkg.sv" "$rtl/d2d_descramble.sv" "$root/tests/unit/lane/descramble_tb.sv"
run marker_tb pass "$rtl/d2d_pkg.sv" $fifo "$rtl/d2d_phy_regs.sv" "$rtl/d2d_sb_decode.sv" "$rtl/d2d_deskew.sv" \
  "$rtl/d2d_lane_map.sv" "$root/tests/unit/lane/marker_tb.sv"
run relock_tb pass "$rtl/d2d_pkg.sv" $fifo "$rtl/d2d_phy_regs.sv" "$rtl/d2d_sb_decode.sv" "$rtl/d2d_deskew.sv" \
  "$rtl/d2d_lane_map.sv" "$root/tests/unit/lane/relock_tb.sv"

if [ $failures -ne 0 ]; then
  echo "lane unit tests: $failures failed"
  exit 1
fi
echo "lane unit tests: all passed"
