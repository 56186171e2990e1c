#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name"
    fi
}

# model arithmetic
step model python3 -m pytest -q model

# lock, design, bench, coverage and mutants
step function signoff run signoff/ramie.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# the patched copy of release 1.2's ECO and its bench
step clip_source make clip-source
step clip_model python3 -m pytest -q build/clip/src/model
step clip_bench signoff run signoff/ramie_clip.toml --only lock,design,bench --out build/signoff/ci_clip

# the patched copy of release 1.4's ECO and its bench
step trig_source make trig-source
step trig_model python3 -m pytest -q build/trig/src/model
step trig_bench signoff run signoff/ramie_trig.toml --only lock,design,bench --out build/signoff/ci_trig

# the nine-reflector derivative's copy, with LANES = 3 and cases for three lanes
step ramie9_source make ramie9-source
step ramie9_model python3 -m pytest -q build/ramie9/src/model
step ramie9_bench signoff run signoff/ramie9.toml --only lock,design,bench --out build/signoff/ci_ramie9

# flow through global placement and scan stitching, with its constraint, macro, supply and floorplan checks
step flow make ci-flow

# constraints and taps on the placed database
step early signoff run signoff/ramie.toml --early build/flow/stitch.odb --out build/signoff/early

# the derivative's flow to the same point, and its constraints and taps
step ramie9_flow make ramie9-ci-flow
step ramie9_early signoff run signoff/ramie9.toml --early build/ramie9/flow/stitch.odb --out build/signoff/early_ramie9

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
