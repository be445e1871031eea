#!/bin/sh
# The new cases of release 1.3 against release 1.2's RTL: 1.3's test patch alone is applied to a copy
# of 1.2's sources (the tree with eco/rtl.patch and eco/tests.patch), the test scripts that hold new
# cases run there, and every case listed in the cases file must fail. A case that passes, or a
# script whose output has no line for it, fails this check.
#   tools/eco_cases_on_1_2.sh [FOLDER]
# ECO13_TESTS_PATCH (default eco/1_3/tests.patch) and NEW_CASES (default eco/1_3/new_cases.txt) name
# the test patch and the cases.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
folder=${1:-build/eco_1_3/tests_on_1_2}
list=${NEW_CASES:-eco/1_3/new_cases.txt}
tests_patch=${ECO13_TESTS_PATCH:-eco/1_3/tests.patch}
[ -f "$list" ] || { echo "FAIL cases: $list not found"; exit 2; }
[ -f "$tests_patch" ] || { echo "FAIL cases: $tests_patch not found"; exit 2; }
grep -v '^#' "$list" | grep -q . || { echo "FAIL cases: $list lists no case"; exit 2; }
sh flow/metal_eco_sources.sh "$folder/src" "$folder/design.json" eco/rtl.patch eco/tests.patch "$tests_patch" || exit 2
mkdir -p "$folder/logs" || exit 2
rm -f "$folder/failed"

# Each script once; its output kept
for script in $(grep -v '^#' "$list" | cut -d'|' -f1 | sort -u); do
  log="$folder/logs/$(echo "$script" | tr '/' '_').log"
  echo "== $script on release 1.2's RTL with 1.3's test patch"
  sh "$folder/src/$script" > "$log" 2>&1
  echo "   exit $?, log $log"
done

# Every listed case must fail
grep -v '^#' "$list" | while IFS='|' read -r script case; do
  log="$folder/logs/$(echo "$script" | tr '/' '_').log"
  if grep -q -e "^FAIL $case" -e "^XFAIL $case" "$log"; then
    echo "PASS $script: $case fails on 1.2"
  elif grep -q "^PASS $case" "$log"; then
    echo "FAIL $script: $case passes on 1.2"
    echo 1 > "$folder/failed"
  else
    echo "FAIL $script: no line for $case in $log"
    echo 1 > "$folder/failed"
  fi
done
if [ -f "$folder/failed" ]; then
  rm -f "$folder/failed"
  exit 1
fi
exit 0
