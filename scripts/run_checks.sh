#!/bin/bash
set -u -o pipefail

if [ $# -ne 1 ]; then
  echo "usage: scripts/run_checks.sh DATABASE.odb"
  exit 2
fi
db=$1
build=$(dirname "$db")
freeze_db=${FREEZE_DB:-$build/scan.odb}
netlist=${NETLIST:-$build/synth.v}
limit=${UTILIZATION_LIMIT:-52}
logs=${CHECK_LOGS:-build/checks}
export CHECK_LOGS=$logs
mkdir -p $logs

# a check passes only when it exits 0 and its last verdict line says PASS
verdicts=()
failed=0
check() {
  local name=$1
  shift
  echo "== $name"
  "$@" 2>&1 | grep -v '^\[INFO' | tee $logs/$name.log
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -E '^(PASS|FAIL) ' $logs/$name.log | tail -1)
  if [ $status -ne 0 ] || [ "${verdict%% *}" != PASS ]; then
    failed=1
    verdicts+=("FAIL  $name (exit $status)")
  else
    verdicts+=("PASS  $name")
  fi
}

check clock_insertion env DB="$db" openroad -no_init -no_splash -threads 4 -exit scripts/clock_insertion.tcl
check skew_table env DB="$db" openroad -no_init -no_splash -threads 4 -exit scripts/skew_table.tcl
check utilization env DB="$freeze_db" LIMIT="$limit" openroad -no_init -no_splash -threads 4 -exit scripts/utilization.tcl
check four_state env NETLIST="$netlist" scripts/four_state.sh
check scan_shift env DB="$db" scripts/scan_shift.sh
check check_views "${PYTHON_EXE:-python3}" scripts/check_views.py "$build/views"
check fanout_trees env BUILD_DIR="$build" STAGE="$(basename "$db" .odb)" SDC_FUNC=constraints/ramie_func.sdc \
  openroad -no_init -no_splash -threads 4 -exit scripts/fanout_trees.tcl

echo "== checks on $db"
printf '%s\n' "${verdicts[@]}"
exit $failed
