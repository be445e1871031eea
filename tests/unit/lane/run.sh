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
    "$root/tests/unit/lane/lane_fifo_tb.sv" --top $name --seed 7 +sync_bus_lag=$1 > "$log" 2>&1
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

# run_lane_fifo LOG_SUFFIX LABEL OPTIONS..: the FIFO bench on the files of $lane_fifo_files
run_lane_fifo() {
  log=$out/lane_fifo_tb_$1.log
  label=$2
  shift 2
  # shellcheck disable=SC2086
  poppy sim $lane_fifo_files "$root/tests/unit/lane/lane_fifo_tb.sv" --top lane_fifo_tb "$@" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^lane_fifo_tb: PASS" "$log"; then
    echo "PASS lane_fifo_tb, $label: $(grep -m1 "^lane_fifo_tb: PASS" "$log")"
  else
    echo "FAIL lane_fifo_tb, $label (exit $status, log $log): $(grep -m1 -o 'lane_fifo_tb: [0-9]* errors.*' "$log")"
    failures=$((failures + 1))
  fi
}

# The word reset level reaches the core's reset synchronizer one or two core cycles late against
# the write pointer (forced by the bench), in the whole run and in a sweep of lock losses at set
# pointer positions and phases against the word clock edge. The sweep's lock losses of one to four
# cycles end before a level two cycles late arrives, so that run checks the hold after relock.
lane_fifo_files=$fifo
run_lane_fifo reset_lag1 "reset level one cycle late" --seed 1 +reset_lag=1
run_lane_fifo lag_sweep "lock loss sweep" --seed 1 +lag_sweep
run_lane_fifo lag_sweep_lag1 "lock loss sweep, reset level one cycle late" --seed 1 +lag_sweep +reset_lag=1
run_lane_fifo lag_sweep_lag2 "lock loss sweep, reset level two cycles late" --seed 1 +lag_sweep +reset_lag=2
lane_fifo_files="$root/tests/unit/lane/sync_model/d2d_sync.sv $(echo $fifo | tr ' ' '\n' | grep -v '/d2d_sync.sv')"
run_lane_fifo lag_sweep_lag1_random_sync "lock loss sweep, reset level one cycle late, random synchronizer delay" \
  --seed 7 +lag_sweep +reset_lag=1
run lane_fifo_overflow_tb overflow_check $fifo "$root/tests/unit/lane/lane_fifo_overflow_tb.sv"
run deskew_tb pass "$rtl/d2d_pkg.sv" "$rtl/d2d_deskew.sv" "$root/tests/unit/lane/deskew_tb.sv"
run lane_map_tb pass "$rtl/d2d_pkg.sv" "$rtl/d2d_lane_map.sv" "$root/tests/unit/lane/lane_map_tb.sv"
run lane_map_restart_gap_tb restart_gap_same "$rtl/d2d_pkg.sv" "$rtl/d2d_lane_map.sv" "$root/tests/unit/lane/lane_map_restart_gap_tb.sv"
run lane_map_restart_gap_tb restart_gap_next "$rtl/d2d_pkg.sv" "$rtl/d2d_lane_map.sv" "$root/tests/unit/lane/lane_map_restart_gap_tb.sv"
run dropped_flit_tb pass "$rtl/d2d_pkg.sv" "$rtl/d2d_lane_map.sv" "$rtl/d2d_descramble.sv" "$rtl/d2d_crc16.sv" \
  "$rtl/d2d_flit_asm.sv" "$root/tests/unit/flit/flit_ref_pkg.sv" "$root/tests/unit/lane/dropped_flit_tb.sv"
# The broken flits in a row, with no retrain exit between them but after those that clear sync
log=$out/dropped_flit_in_step.log
poppy sim "$rtl/d2d_pkg.sv" "$rtl/d2d_lane_map.sv" "$rtl/d2d_descramble.sv" "$rtl/d2d_crc16.sv" \
  "$rtl/d2d_flit_asm.sv" "$root/tests/unit/flit/flit_ref_pkg.sv" "$root/tests/unit/lane/dropped_flit_tb.sv" \
  --top dropped_flit_tb --seed 1 +in_step > "$log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -q "^dropped_flit_in_step: PASS" "$log"; then
  echo "PASS dropped_flit_in_step: $(grep "^dropped_flit_in_step: PASS" "$log" | head -1)"
else
  echo "FAIL dropped_flit_in_step (exit $status, log $log)"
  failures=$((failures + 1))
fi
run phy_regs_tb pass "$rtl/d2d_pkg.sv" "$rtl/d2d_phy_regs.sv" "$root/tests/unit/lane/phy_regs_tb.sv"
run sb_decode_tb pass "$rtl/d2d_pkg.sv" "$rtl/d2d_sb_decode.sv" "$root/tests/unit/lane/sb_decode_tb.sv"
run descramble_tb pass "$rtl/d2d_pkg.sv" "$rtl/d2d_descramble.sv" "$root/tests/unit/lane/descramble_tb.sv"
run marker_tb pass "$rtl/d2d_pkg.sv" $fifo "$rtl/d2d_phy_regs.sv" "$rtl/d2d_sb_decode.sv" "$rtl/d2d_deskew.sv" \
  "$rtl/d2d_lane_map.sv" "$root/tests/unit/lane/marker_tb.sv"
relock="$rtl/d2d_pkg.sv $fifo $rtl/d2d_phy_regs.sv $rtl/d2d_sb_decode.sv $rtl/d2d_deskew.sv $rtl/d2d_lane_map.sv $root/tests/unit/lane/relock_tb.sv"
# shellcheck disable=SC2086
run relock_tb pass $relock

# run_relock NAME LABEL VERDICT PLUSARGS..: a case of relock_tb run on its own, which passes when the
# run ends with "relock_tb: PASS, VERDICT"; the files are those of $relock_files
relock_files=$relock
run_relock() {
  log=$out/relock_tb_$1.log
  label=$2
  verdict=$3
  shift 3
  # shellcheck disable=SC2086
  poppy sim $relock_files --top relock_tb "$@" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^relock_tb: PASS, $verdict" "$log"; then
    echo "PASS relock_tb, $label: $(grep -m1 "^relock_tb: PASS" "$log")"
  else
    echo "FAIL relock_tb, $label (exit $status, log $log): $(grep -c '^ERROR' "$log") errors"
    failures=$((failures + 1))
  fi
}

# Cases of their own, each as NAME|LABEL|VERDICT; the plusarg is +NAME:
# a retrain exit 0 to 12 core cycles after a core reset (design_review.rst G2); a retrain exit or map
# update swept across the end of a core reset in 125 ps steps, with lock high, and with lock low and
# the word clock running and stopped; H1 as found (design_review.rst), and the same case swept across
# lock's rise in 125 ps steps; core resets shorter than two core cycles with the toggle at 1
relock_cases="message_after_core_reset|messages after a core reset|messages after a core reset
reset_end_sweep|messages across the end of a core reset|messages across the end of a core reset
core_reset_h1|H1, retrain exits near relock after a core reset|retrain exits near relock
core_reset_relock_sweep|retrain exits across lock's rise after a core reset|retrain exits across lock's rise
short_core_reset|short core resets|short core resets"

# run_relock_cases LOG_SUFFIX LABEL_SUFFIX PLUSARGS..: each case once. The loop runs in a subshell,
# so the failures are counted from its output, and a case without a PASS line counts as failed.
run_relock_cases() {
  log_suffix=$1
  label_suffix=$2
  shift 2
  relock_output=$(echo "$relock_cases" | while IFS='|' read -r name label verdict; do
    run_relock "$name$log_suffix" "$label$label_suffix" "$verdict" "$@" "+$name"
  done)
  echo "$relock_output"
  passed=$(echo "$relock_output" | grep -c '^PASS')
  failures=$((failures + $(echo "$relock_cases" | wc -l) - passed))
}

run_relock_cases "" "" --seed 1

# The main run and the same cases with the synchronizer model that takes a change near the edge one
# cycle late
relock_files=$(echo "$relock" | sed "s#$rtl/d2d_sync.sv#$root/tests/unit/lane/sync_model/d2d_sync.sv#")
run_relock random_sync "main run, random synchronizer delay" "[0-9]* markers" --seed 7
run_relock_cases _random_sync ", random synchronizer delay" --seed 7
relock_files=$relock

# Power-up from random states of the marker flops on both sides, the decoder's toggle and the word
# reset synchronizer, in five clock and lock cases
for seed in 1 2 3 4 5 6 7 8; do
  for mode in 0 1 2 3 4; do
    case $mode in
      0) what="word clock early" ;;
      1) what="word clock late" ;;
      2) what="word clock running, lock low" ;;
      3) what="lock high" ;;
      *) what="message at the reset's end" ;;
    esac
    run_relock "power_up_random_${seed}_$mode" "power-up from random state $seed, $what" "power-up from a random state" \
      --seed 1 +power_up_random=$seed +power_mode=$mode
  done
done

# Power-up with the word clock stopped, from each state of the word side's toggle flops
for state in 0000 0001 0010 0011 0100 0101 0110 0111 1000 1001 1010 1011 1100 1101 1110 1111; do
  for start in early late; do
    name=relock_tb
    log=$out/${name}_power_up_${state}_$start.log
    clock_late=""
    [ "$start" = late ] && clock_late=+clock_late
    poppy sim "$rtl/d2d_pkg.sv" $fifo "$rtl/d2d_phy_regs.sv" "$rtl/d2d_sb_decode.sv" "$rtl/d2d_deskew.sv" \
      "$rtl/d2d_lane_map.sv" "$root/tests/unit/lane/relock_tb.sv" --top $name --seed 1 +power_up=$state $clock_late \
      > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^$name: PASS, power-up case" "$log"; then
      echo "PASS $name power-up $state, word clock $start: $(grep -m1 'power-up with' "$log")"
    else
      echo "FAIL $name power-up $state, word clock $start (exit $status, log $log)"
      failures=$((failures + 1))
    fi
  done
done

if [ $failures -ne 0 ]; then
  echo "lane unit tests: $failures failed"
  exit 1
fi
echo "lane unit tests: all passed"
