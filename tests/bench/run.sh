#!/bin/sh
# Builds the top-level testbench under Verilator and runs each of its runs; exits non-zero on any failure
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
out=${BENCH_DIR:-build/bench}
jobs=${BENCH_JOBS:-4}
mkdir -p "$out/logs"

# File list, runs and clock period from design.json; macros take the models that
# signoff/d2dcap.toml names, in place of the RTL files that define them
# Kit cells that the RTL instantiates (the clock gate) come from the kit's models
cells=$(ls "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v 2>/dev/null)
if [ -z "$cells" ]; then
  echo "FAIL bench: the ASAP7 cell models were not found under ${FLOW_HOME:-/opt/orfs/flow}"
  exit 2
fi

# shellcheck disable=SC2086
if ! python3 - "$out" $cells <<'EOF'
import json
import re
import sys
import tomllib

out = sys.argv[1]
design = json.load(open("design.json"))
config = tomllib.load(open("signoff/d2dcap.toml", "rb"))
models = []
macro_names = set()
for macro in config.get("macro", []):
    if "model" in macro:
        macro_names.add(macro["name"])
        models += macro["model"]

files = []
for name in design["files"]:
    text = open(name).read()
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    if defined & macro_names:
        continue
    files.append(name)
bench = design["bench"]
with open(out + "/files.f", "w") as handle:
    for name in files + models + bench["files"]:
        handle.write(name + "\n")
    for name in sys.argv[2:]:
        handle.write("-v " + name + "\n")
with open(out + "/runs.txt", "w") as handle:
    for entry in bench["plusargs"]:
        handle.write(entry + "\n")
with open(out + "/top.txt", "w") as handle:
    handle.write(bench["top"] + "\n")
with open(out + "/period.txt", "w") as handle:
    handle.write("%s\n" % design["clocks"][0]["period_ns"])
EOF
then
  echo "FAIL bench: design.json or signoff/d2dcap.toml could not be read"
  exit 2
fi

top=$(cat "$out/top.txt")
period=$(cat "$out/period.txt")

# Build once
echo "building $top"
if ! verilator --binary --timing -Wno-fatal -j "$jobs" --top "$top" -Mdir "$out/obj" -o sim \
    -f "$out/files.f" > "$out/logs/build.log" 2>&1; then
  grep "%Error" "$out/logs/build.log" | head -20
  echo "FAIL bench: the build failed (log $out/logs/build.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

# Each run from the project's root; a run passes when its last line of its own is
# BENCH PASS and nothing reports a failure
passed=0
failed=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/sim" $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
      ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '\$error' "$log"; then
    passed=$((passed + 1))
    echo "PASS $name (${seconds} s): $last"
  else
    failed=$((failed + 1))
    echo "FAIL $name (${seconds} s, exit $status, log $log): $last"
  fi
done < "$out/runs.txt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
