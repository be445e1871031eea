#!/bin/sh
# The new cases of release 1.2 against release 1.1's RTL: the test patch alone is applied to a copy
# of the sources (RTL, constraints and cases of 1.1), the test scripts that hold new cases run
# there, and every case listed in eco/new_cases.txt must fail. A case that passes, or a script
# whose output has no line for it, fails this check.
#   tools/eco_cases_on_1_1.sh [FOLDER]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
folder=${1:-build/metal_eco/tests_on_1_1}
list=${NEW_CASES:-eco/new_cases.txt}
[ -f "$list" ] || { echo "FAIL cases: $list not found"; exit 2; }
sh flow/metal_eco_sources.sh "$folder/src" "$folder/design.json" eco/tests.patch || exit 2
mkdir -p "$folder/logs" || exit 2

# Each script once; its output kept
status=0
for script in $(grep -v '^#' "$list" | cut -d'|' -f1 | sort -u); do
  log="$folder/logs/$(echo "$script" | tr '/' '_').log"
  echo "== $script on release 1.1's RTL with the test patch"
  sh "$folder/src/$script" > "$log" 2>&1
  echo "   exit $?, log $log"
done

# Every listed case must fail
grep -v '^#' "$list" | while IFS='|' read -r script case; do
  log="$folder/logs/$(echo "$script" | tr '/' '_').log"
  if grep -q -e "^FAIL $case" -e "^XFAIL $case" "$log"; then
    echo "PASS $script: $case fails on 1.1"
  elif grep -q "^PASS $case" "$log"; then
    echo "FAIL $script: $case passes on 1.1"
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
exit $status
