#!/usr/bin/env bash
set -euo pipefail

usage="usage: eco/patched_source.sh [--lanes N] FOLDER PATCH..."

lanes=
if [ "${1:-}" = --lanes ]; then
    lanes=${2:-}
    shift 2 || true
    case $lanes in
        1 | 2 | 3) ;;
        *) echo "--lanes takes 1, 2 or 3" >&2; exit 2 ;;
    esac
fi
[ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }
copy=${1%/}
shift

# fresh copy of main's sources
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl tb model tests design.json "$copy"/
rm -rf "$copy"/model/__pycache__

# patches in the order given, each a name in eco/
# A hunk that needs fuzz is rejected, and any reject stops the script.
for name in "$@"; do
    patch -d "$copy" -p1 --fuzz=0 --batch --no-backup-if-mismatch < eco/$name.patch
done

# lane count
if [ -n "$lanes" ]; then
    package="$copy"/rtl/ramie_pkg.sv
    line='[[:space:]]*parameter int LANES = 2;'
    found=$(grep -c -x "$line" "$package" || true)
    if [ "$found" != 1 ]; then
        echo "$package: 'parameter int LANES = 2;' found $found times, expected once" >&2
        exit 1
    fi
    sed -i "/^$line\$/s/LANES = 2;/LANES = $lanes;/" "$package"
fi

# cases from the patched model
python3 "$copy"/model/gen_cases.py --out "$copy"/tests/cases ${lanes:+--lanes "$lanes"}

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
