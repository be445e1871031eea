#!/bin/sh
# Equivalence of a netlist of d2dcap with its RTL (eqcheck), in functional mode with the scan
# outputs taken off both designs. Usage: tools/equiv/run.sh [netlist]; only a proof passes.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
netlist=${1:-build/final/d2dcap.v}
stages=${EQUIV_STAGES:-build/synth/stages}
for tool in gatesyn eqcheck; do
  command -v $tool > /dev/null || { echo "FAIL equiv: $tool not found"; exit 2; }
done
[ -f "$netlist" ] || { echo "FAIL equiv: netlist $netlist not found"; exit 2; }
[ -d "$stages" ] || { echo "FAIL equiv: synthesis stages $stages not found"; exit 2; }

# eqcheck refuses paths through symbolic links and inputs in its working folder: it runs in the
# real build folder, with its inputs one folder below
mkdir -p "${EQUIV_DIR:-build/equiv}" || exit 2
run=$(cd "${EQUIV_DIR:-build/equiv}" && pwd -P) || exit 2
rm -rf "$run/in" "$run/report.json" "$run/eqcheck.log"
mkdir -p "$run/in" || exit 2
echo "netlist $netlist, written $(date -r "$netlist" '+%Y-%m-%d %H:%M'); RTL last changed $(git log -1 --format=%ci -- rtl)"

# Libraries and sources as synthesis reads them
libraries=$(printf 'print-libraries:\n\t@echo $(SLOW_LIBS) $(MACRO_SLOW_LIBS)\n' | make -s -f Makefile -f - print-libraries)
sources=$(printf 'print-sources:\n\t@echo $(RTL_FILES)\n' | make -s -f Makefile -f - print-sources)
parameters=$(printf 'print-parameters:\n\t@echo $(TOP_PARAMETERS)\n' | make -s -f Makefile -f - print-parameters)
[ -n "$libraries" ] && [ -n "$sources" ] || { echo "FAIL equiv: the Makefile gave no libraries or sources"; exit 2; }
lib_options=""
lib_list=""
for lib in $libraries; do
  [ -f "$lib" ] || { echo "FAIL equiv: library $lib not found"; exit 2; }
  name=$(basename "$lib" .gz)
  case "$lib" in
    *.gz) gzip -dc "$lib" > "$run/in/$name" ;;
    *) cp "$lib" "$run/in/$name" ;;
  esac
  lib_options="$lib_options --lib in/$name"
  lib_list="$lib_list, 'in/$name'"
done
mkdir -p "$run/in/rtl"
for file in $sources; do
  cp "$file" "$run/in/rtl/" || exit 2
done
parameter_options=""
for p in $parameters; do
  parameter_options="$parameter_options -G $p"
done
cp -r "$stages" "$run/in/st" || exit 2

# Reference without scan outputs; the macros and the PHY are cells of their libraries
cd "$run" || exit 2
# shellcheck disable=SC2086
if ! gatesyn ref --top d2dcap $lib_options --remove-port scan_out --findings in/ref.findings -o in/ref.v \
    $parameter_options $(for file in $sources; do echo in/rtl/$(basename "$file"); done) > ref.log 2>&1; then
  tail -5 ref.log
  echo "FAIL equiv: the reference could not be written (log $run/ref.log)"
  exit 2
fi

# Netlist copy without scan outputs; with EQUIV_NAMES (lines of instance and register name), each
# such instance takes its register's name, as a metal-only ECO's spare flops keep their own; with
# EQUIV_SYNTH (the synthesized netlist of the same RTL), a register whose synthesized name differs
# only in its type suffix takes that name (tools/equiv/layout_names.py), since a functional ECO keeps
# the names of the synthesis it started from. All names change in one pass.
names=${EQUIV_NAMES:+$root/$EQUIV_NAMES}
renamed=""
if [ -n "${EQUIV_SYNTH:-}" ]; then
  [ -f "$root/$EQUIV_SYNTH" ] || { echo "FAIL equiv: synthesized netlist $EQUIV_SYNTH not found"; exit 2; }
  python3 "$root/tools/equiv/layout_names.py" --layout "$root/$netlist" ${names:+--names "$names"} \
    --synth "$root/$EQUIV_SYNTH" --out in/layout_names.tsv || { echo "FAIL equiv: the registers could not be named"; exit 2; }
  renamed=in/layout_names.tsv
fi
python3 - "$root/$netlist" in/net.v "$names" "$renamed" <<'PY' || { echo "FAIL equiv: the netlist copy could not be made"; exit 2; }
import re
import sys

text = open(sys.argv[1]).read()
rename = {}
for path in sys.argv[3:]:
    if path:
        for line in open(path):
            instance, name = line.rstrip("\n").split("\t")
            rename[instance] = name
found = dict.fromkeys(rename, 0)


def new_name(match):
    name = match.group(2)
    plain = name[1:] if name.startswith("\\") else name
    if plain not in rename:
        return match.group(0)
    found[plain] += 1
    return match.group(1) + "\\" + rename[plain] + " " + match.group(3)


text = re.sub(r"(\n\s*\S+ )(\\\S+|[\w$\[\]\.]+)(\s*\()", new_name, text)
for instance, count in found.items():
    if count != 1:
        sys.exit("instance %s found %d times" % (instance, count))
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end], count=1)
text = header + text[header_end:]
text = re.sub(r"\s*output\s*\[15:0\]\s*scan_out\s*;", "", text)
text = re.sub(r"\s*assign\s+scan_out\[\d+\]\s*=[^;]*;", "", text)
text = re.sub(r"\(\s*scan_out\[\d+\]\s*\)", "()", text)
if re.search(r"\bscan_out\b", text):
    sys.exit("scan_out is still named in the netlist")
open(sys.argv[2], "w").write(text)
PY

# Job: the committed settings and the libraries of this run
{
  sed "s/^threads: .*/threads: ${EQUIV_THREADS:-4}/" "$root/tools/equiv/d2dcap.yaml"
  echo "liberty_files: [${lib_list#, }]"
} > job.yaml
timeout 3600 eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
tail -3 eqcheck.out
case $status in
  0) echo "PASS equiv: $netlist is equivalent to the RTL (log $run/eqcheck.out)" ;;
  1) echo "FAIL equiv: not equivalent (exit 1, log $run/eqcheck.out)" ;;
  2) echo "FAIL equiv: no answer (exit 2, log $run/eqcheck.out)" ;;
  *) echo "FAIL equiv: eqcheck ended with exit $status (log $run/eqcheck.out)" ;;
esac

# The same job on a copy with one XOR gate made an XNOR must end in a difference
python3 - in/net.v in/net_bad.v <<'PY' || { echo "FAIL equiv: the faulty copy could not be made"; exit 2; }
import re
import sys

text = open(sys.argv[1]).read()
found = re.search(r"\bXOR2x2_ASAP7_75t_(R|L|SL)\b", text)
if not found:
    sys.exit("no XOR2x2 cell in the netlist")
text = text[:found.start()] + "XNOR2x2_ASAP7_75t_" + found.group(1) + text[found.end():]
open(sys.argv[2], "w").write(text)
PY
sed -e "s|'in/net.v'|'in/net_bad.v'|" -e "s|'report\.json'|'report_bad.json'|" -e "s|'eqcheck\.log'|'eqcheck_bad.log'|" job.yaml > job_bad.yaml
timeout 3600 eqcheck --config job_bad.yaml > eqcheck_bad.out 2>&1
bad_status=$?
if [ $bad_status -eq 1 ]; then
  echo "PASS equiv: the copy with one XOR made an XNOR is found different (exit 1)"
else
  echo "FAIL equiv: the copy with one XOR made an XNOR ended with exit $bad_status, expected 1 (log $run/eqcheck_bad.out)"
fi
[ $status -eq 0 ] && [ $bad_status -eq 1 ]
