#!/bin/bash
set -u -o pipefail

if [ $# -ne 2 ]; then
  echo "usage: scripts/compare_builds.sh FIRST_BUILD SECOND_BUILD"
  exit 2
fi
first=$(realpath -m "$1")
second=$(realpath -m "$2")
scratch=$(realpath -m "${COMPARE_DIR:-${TMPDIR:-/tmp}/compare_builds}")
stages=${STAGES:-floorplan scan global_place stitch place clock_tree cts grt route dac_port eco_1 eco_2 open_nets final}
cd "$(dirname "$0")/.."
mkdir -p "$scratch" || exit 1

# DEF and database order of one database, which fails on a failed session or an empty file
write_texts() {
  rm -f "$2.def" "$2.order"
  DB=$1 DEF=$2.def ORDER=$2.order openroad -no_init -no_splash -threads 1 -exit scripts/stage_def.tcl \
    > "$2.log" 2>&1 && [ -s "$2.def" ] && [ -s "$2.order" ]
}

# line of a file, or a mark where the file has ended
line_of() {
  if [ "$2" -gt "$(wc -l < "$1")" ]; then
    echo "(end of file)"
  else
    sed -n "$2{p;q}" "$1"
  fi
}

# write_def of this OpenROAD writes neither a date nor its own version, so the files are
# compared whole
compare() {
  if cmp -s "$1" "$2"; then
    return 0
  fi
  local report line
  report=$(cmp "$1" "$2" 2>&1)
  line=$(echo "$report" | grep -o 'line [0-9]*' | head -1 | cut -d' ' -f2)
  if [ -z "$line" ]; then
    echo "FAIL: cmp said $report"
    return 1
  fi

  # cmp names the last whole line of the shorter file
  if [[ $report == *"EOF on"* ]]; then
    line=$((line + 1))
  fi
  local kind=DEF
  if [[ $1 == *.order ]]; then
    kind="database order"
  fi
  echo "differs at line $line of the $kind: \"$(line_of "$1" $line)\" against \"$(line_of "$2" $line)\""
  return 1
}

compared=0
failed=0
for stage in $stages; do
  if [ ! -f "$first/$stage.odb" ]; then
    continue
  fi
  compared=$((compared + 1))
  if [ ! -f "$second/$stage.odb" ]; then
    printf '%-13s FAIL: %s not found\n' $stage "$second/$stage.odb"
    failed=$((failed + 1))
    continue
  fi
  if ! write_texts "$first/$stage.odb" "$scratch/$stage.first" || ! write_texts "$second/$stage.odb" "$scratch/$stage.second"; then
    printf '%-13s FAIL: no DEF written, see %s\n' $stage "$scratch/$stage.*.log"
    failed=$((failed + 1))
    continue
  fi
  if verdict=$(compare "$scratch/$stage.first.def" "$scratch/$stage.second.def") &&
     verdict=$(compare "$scratch/$stage.first.order" "$scratch/$stage.second.order"); then
    printf '%-13s same\n' $stage
    rm -f "$scratch/$stage".*.def "$scratch/$stage".*.order
  else
    printf '%-13s %s\n' $stage "$verdict"
    failed=$((failed + 1))
  fi
done

if [ $compared -eq 0 ]; then
  echo "no stage database in $first"
  exit 1
fi
echo "$compared stages compared, $failed differ or failed ($first against $second)"
[ $failed -eq 0 ]
