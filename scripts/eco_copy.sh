#!/usr/bin/env bash
# Patched copy of the sources for an ECO

set -euo pipefail
patch_file=$1
out=$2

# Copy the sources that a patch may touch, and apply it
# A patch that does not apply whole leaves no copy behind.
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb tests tools flow constraints design.json "$out/"
if ! patch -s -p1 -d "$out" < "$patch_file"; then
  rm -rf "$out"
  echo "eco_copy: FAIL, $(basename "$patch_file") does not apply to the sources"
  exit 1
fi

# Point the design's RTL and bench files at the copy
# The bench still runs from the project's root, so its case data stay where they are.
python3 - "$out" <<'PYTHON'
import json
import sys

out = sys.argv[1]
path = f"{out}/design.json"
design = json.load(open(path))

def moved(name):
    return f"{out}/{name}" if name.startswith(("rtl/", "tb/")) else name

design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
for macro in design.get("macros", []):
    macro["model"] = moved(macro["model"])
json.dump(design, open(path, "w"), indent=2)
PYTHON
echo "eco_copy: $(basename "$patch_file") applied to a copy in $out"
