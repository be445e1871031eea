#!/bin/sh
# Unit tests of the flit path under the simulator; exits non-zero on any failure
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/flit
out=${FLIT_TEST_DIR:-$root/build/rtl_flit/unit}
seeds=${FLIT_TEST_SEEDS:-"1 2 3"}
mkdir -p "$out"
failures=0

simulator=$(sed -n 's/^SIMULATOR := *//p' "$root/tools/tools.mk")
if [ -z "$simulator" ] || ! command -v "$simulator" > /dev/null; then
  echo "FAIL: no simulator named in tools/tools.mk, or '$simulator' is not on PATH"
  exit 1
fi

rtl=$root/rtl
ref=$here/flit_ref_pkg.sv

# run NAME EXPECT ARGS..: EXPECT is pass, or fail for a run fed a wrong value on purpose
run() {
  name=$1
  expect=$2
  shift 2
  log=$out/$name$(echo "$*" | sed -n 's/.*+seed=\([0-9]*\).*/_\1/p')$( [ "$expect" = fail ] && echo _bad).log
  "$simulator" sim --threads 1 --top "$name" "$@" > "$log" 2>&1
  status=$?
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "^$name: PASS" "$log" && ! grep -q "ERROR" "$log"; then
      echo "PASS $(grep "^$name: PASS" "$log" | head -1)"
    else
      echo "FAIL $name (exit $status, log $log)"
      failures=$((failures + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -q "^FATAL.*$name: FAIL" "$log"; then
      echo "PASS $name: failed as it must on a wrong output value"
    else
      echo "FAIL $name: the check did not catch a wrong output value (exit $status, log $log)"
      failures=$((failures + 1))
    fi
  fi
}

crc="$rtl/d2d_crc16.sv $rtl/d2d_crc32.sv $ref $here/tb_crc.sv"
flit="$rtl/d2d_pkg.sv $rtl/d2d_crc16.sv $rtl/d2d_flit_asm.sv $ref $here/tb_flit_asm.sv"
replay="$rtl/d2d_pkg.sv $rtl/d2d_crc16.sv $rtl/d2d_crc32.sv $rtl/d2d_flit_asm.sv $rtl/d2d_hist_ram.sv \
  $rtl/d2d_replay_match.sv $root/tb/models/fakeram7_256x32.v $ref $here/tb_replay.sv"

for seed in $seeds; do
  run tb_crc pass $crc +seed=$seed
  run tb_flit_asm pass $flit +seed=$seed
  run tb_replay pass $replay +seed=$seed
done

# Each case of tb_replay over all seeds: it fails when a seed's log reports it failing or has no
# line for it
cases=$(for seed in $seeds; do
  sed -n 's/^tb_replay case \([a-z0-9_]*\): .*/\1/p' "$out/tb_replay_$seed.log"
done | awk '!seen[$0]++')
for name in $cases; do
  bad=""
  for seed in $seeds; do
    if ! grep -q "^tb_replay case $name: PASS" "$out/tb_replay_$seed.log"; then
      bad="$bad $seed"
    fi
  done
  if [ -z "$bad" ]; then
    echo "PASS tb_replay case $name"
  else
    echo "FAIL tb_replay case $name (seeds$bad)"
    failures=$((failures + 1))
  fi
done
# Replay history across a lock loss, through the whole receive direction with the workload case
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells="$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v $cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v $cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
rx="$rtl/d2d_pkg.sv $rtl/d2d_sync.sv $rtl/d2d_rst_sync.sv $cells $rtl/d2d_fifo_ram.sv $root/tb/models/fakeregfile_64x64.v \
  $rtl/d2d_lane_fifo.sv $rtl/d2d_deskew.sv $rtl/d2d_sb_decode.sv $rtl/d2d_lane_map.sv $rtl/d2d_descramble.sv \
  $rtl/d2d_crc16.sv $rtl/d2d_crc32.sv $rtl/d2d_flit_asm.sv $rtl/d2d_hist_ram.sv $root/tb/models/fakeram7_256x32.v \
  $rtl/d2d_replay_match.sv $rtl/d2d_rx.sv $here/tb_rx_relock.sv"
cd "$root" || exit 1
run tb_rx_relock pass $rx

run tb_crc fail $crc +seed=1 +bad_output
run tb_flit_asm fail $flit +seed=1 +bad_output
run tb_replay fail $replay +seed=1 +bad_output

if [ $failures -ne 0 ]; then
  echo "flit unit tests: $failures failed"
  exit 1
fi
echo "flit unit tests: all passed"
