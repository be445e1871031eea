#!/bin/sh
# The sources of an ECO release in a folder of the build: a copy of the tree's sources of release 1.1
# with the given patches applied in order (release 1.2: those of eco/; release 1.3: those and the
# ones of eco/1_3/), whose own tests run in the copy, and a design.json beside the folder whose paths
# name the copy, so that the sign-off reads the release's RTL, bench and cases from the project's
# root.
#   flow/metal_eco_sources.sh FOLDER DESIGN_JSON PATCH...
set -u
folder=$1
design_json=$2
shift 2
# The copy is made again only when the tree's sources or the patches changed, so that tests running
# in it are not disturbed by another make call
inputs=$( { find rtl model tests tb views constraints tools -type f ! -name '*.pyc' | sort; echo design.json signoff/d2dcap.toml "$@"; } \
  | xargs sha256sum | sha256sum | cut -d' ' -f1)
if [ -f "$folder/.inputs" ] && [ "$(cat "$folder/.inputs")" = "$inputs" ] && [ -f "$design_json" ]; then
  echo "sources: $folder stands"
  exit 0
fi
rm -rf "$folder"
mkdir -p "$folder/signoff" || exit 2
cp -r rtl model tests tb views constraints tools design.json "$folder/" || exit 2
cp signoff/d2dcap.toml "$folder/signoff/" || exit 2
find "$folder" -name __pycache__ -prune -exec rm -rf {} +
for patch in "$@"; do
  if ! patch -p1 -s -d "$folder" --no-backup-if-mismatch < "$patch"; then
    echo "FAIL sources: $patch does not apply to the sources of release 1.1 with the patches before it"
    exit 2
  fi
done
find "$folder" -name '*.orig' -o -name '*.rej' | grep -q . && { echo "FAIL sources: patch left .orig or .rej files"; exit 2; }
python3 - "$folder" "$design_json" <<'PY' || exit 2
import json
import sys

folder = sys.argv[1].rstrip("/")
path = sys.argv[2]
design = json.load(open(folder + "/design.json"))


def moved(name):
    return f"{folder}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench["inc"]]
bench["data"] = [moved(name) for name in bench["data"]]
# The bench opens its cases below D2D_CASES (tests/cases when it is not defined)
bench["defines"] = [f'D2D_CASES="{folder}/tests/cases"']
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PY
echo "$inputs" > "$folder/.inputs"
echo "sources: $folder holds release 1.1's sources with $*"
