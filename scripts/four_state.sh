#!/bin/bash
set -u -o pipefail

netlist=${NETLIST:-build/flow/synth.v}
out=${CHECK_LOGS:-build/checks}/four_state
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FAIL four_state: $1"
  exit 1
}

[ -r "$netlist" ] || fail "netlist $netlist not found"
command -v iverilog >/dev/null || fail "iverilog not found"
mkdir -p $out

# the kit's SRAM views need FUNCTIONAL, or their timing checks turn every read into X
models=($cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $pads/sg13g2_io.v
  $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
for master in $(grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u); do
  models+=($srams/$master.v)
done
for model in "${models[@]}"; do
  [ -r "$model" ] || fail "model $model not found"
done

iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o $out/sim \
  tests/checks/four_state_tb.v "$netlist" "${models[@]}" > $out/compile.log 2>&1 \
  || fail "compilation failed, see $out/compile.log"
timeout 600 vvp -n $out/sim > $out/sim.log 2>&1 || fail "simulation failed or timed out, see $out/sim.log"

echo "four-state simulation of $netlist"
grep -E '^(first unknown|ID read|samples)' $out/sim.log
summary=$(grep '^samples' $out/sim.log) || fail "no summary in $out/sim.log"
if grep -qx 'FOUR_STATE PASS' $out/sim.log; then
  echo "PASS four_state: $summary"
elif grep -qx 'FOUR_STATE FAIL' $out/sim.log; then
  fail "$summary"
else
  fail "no verdict in $out/sim.log"
fi
