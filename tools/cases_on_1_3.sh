#!/bin/sh
# The new cases of release 1.4 against release 1.3's RTL: a copy of the tree's rtl/, tb/ and tests/
# takes release 1.3's d2d_ahb_slave.sv and d2d_lane_fifo.sv (commit 33cafd2, whose sources are
# release 1.3's), the AHB and lane unit tests run there, and each case below must fail. A case that
# passes, or a run whose output has no line for it, fails this check. The AHB bench forces the
# slave's response registers at power-up by name; in 1.3 they are the output ports themselves, so the
# copy of the bench names those.
#   tools/cases_on_1_3.sh [FOLDER]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
folder=${1:-build/cases_on_1_3}
base=33cafd2
command -v git > /dev/null || { echo "FAIL cases: git not found"; exit 2; }
if ! git cat-file -e "$base^{commit}" 2> /dev/null && [ "$(git rev-parse --is-shallow-repository)" = true ]; then
  echo "cases: commit $base is not in this shallow clone; fetching the history"
  git fetch --quiet --unshallow || true
fi
git cat-file -e "$base^{commit}" 2>/dev/null || { echo "FAIL cases: commit $base is not in this clone's history"; exit 2; }
rm -rf "$folder"
mkdir -p "$folder/tree" "$folder/logs" || exit 2
folder=$(cd "$folder" && pwd)
cp -r rtl tb tests "$folder/tree/" || exit 2
for file in rtl/d2d_ahb_slave.sv rtl/d2d_lane_fifo.sv; do
  git show "$base:$file" > "$folder/tree/$file" || { echo "FAIL cases: $file not found at $base"; exit 2; }
done
sed -i 's/u_ahb\.hreadyout_q/u_ahb.ahb_hreadyout/g; s/u_ahb\.hresp_q/u_ahb.ahb_hresp/g' "$folder/tree/tests/unit/ahb/tb_ahb.sv"

sh "$folder/tree/tests/unit/ahb/run.sh" "$folder/ahb" > "$folder/logs/ahb.log" 2>&1
echo "== tests/unit/ahb/run.sh on release 1.3's AHB slave: exit $?, log $folder/logs/ahb.log"
LANE_TEST_DIR=$folder/lane sh "$folder/tree/tests/unit/lane/run.sh" > "$folder/logs/lane.log" 2>&1
echo "== tests/unit/lane/run.sh on release 1.3's lane FIFO: exit $?, log $folder/logs/lane.log"

# CASE|LOG|the start of the line that reports it when it fails|when it passes
failed=0
while IFS='|' read -r log fail pass; do
  [ -n "$log" ] || continue
  if grep -q -F -- "$fail" "$folder/logs/$log.log"; then
    echo "PASS $fail... (fails on 1.3)"
  elif grep -q -F -- "$pass" "$folder/logs/$log.log"; then
    echo "FAIL $pass... (passes on 1.3)"
    failed=1
  else
    echo "FAIL no line '$fail' or '$pass' in $folder/logs/$log.log"
    failed=1
  fi
done <<'CASES'
ahb|ahb design_ratio: FAIL|ahb design_ratio: tb_ahb:
ahb|ahb close_ratio: FAIL|ahb close_ratio: tb_ahb:
ahb|ahb fast_hclk: FAIL|ahb fast_hclk: tb_ahb:
ahb|ahb slow_hclk: FAIL|ahb slow_hclk: tb_ahb:
ahb|ahb fewest_matchers: FAIL|ahb fewest_matchers: tb_ahb:
ahb|ahb most_matchers: FAIL|ahb most_matchers: tb_ahb:
lane|FAIL lane_fifo_tb, lock loss sweep, reset level one cycle late (|PASS lane_fifo_tb, lock loss sweep, reset level one cycle late:
lane|FAIL lane_fifo_tb, lock loss sweep, reset level two cycles late (|PASS lane_fifo_tb, lock loss sweep, reset level two cycles late:
lane|FAIL lane_fifo_tb, lock loss sweep, reset level one cycle late, random synchronizer delay (|PASS lane_fifo_tb, lock loss sweep, reset level one cycle late, random synchronizer delay:
CASES
exit $failed
