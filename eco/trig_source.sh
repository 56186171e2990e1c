#!/usr/bin/env bash
set -euo pipefail

copy=build/trig/src

# fresh copy of the release 1.1 sources
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl tb model tests design.json "$copy"/
rm -rf "$copy"/model/__pycache__

# ECO 1, then ECO 2 on top of it
# A hunk that needs fuzz is rejected, and any reject stops the script.
for name in clip_rtl clip_bench trig_rtl trig_bench; do
    patch -d "$copy" -p1 --fuzz=0 --batch --no-backup-if-mismatch < eco/$name.patch
done

# cases from the patched model
python3 "$copy"/model/gen_cases.py --out "$copy"/tests/cases

# signoff reads these paths from the project root, where the bench also runs
python3 - "$copy" <<'EOF'
import json
import sys

copy = sys.argv[1]
path = copy + "/design.json"
with open(path) as handle:
    design = json.load(handle)
bench = design["bench"]
for table, key in ((design, "files"), (design, "inc"), (bench, "files"), (bench, "inc"), (bench, "data")):
    table[key] = [copy + "/" + name for name in table[key]]
design["model"] = copy + "/" + design["model"]
bench["plusargs"] = [run + " +cases=" + copy + "/tests/cases" for run in bench["plusargs"]]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
EOF
