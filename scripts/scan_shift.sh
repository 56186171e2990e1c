#!/bin/bash
set -u -o pipefail

db=${DB:-}
out=${CHECK_LOGS:-build/checks}/scan_shift
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FAIL scan_shift: $1"
  exit 1
}

[ -n "$db" ] && [ -r "$db" ] || fail "database '${db}' not found"
command -v iverilog >/dev/null || fail "iverilog not found"
mkdir -p $out
rm -f $out/chains.txt $out/netlist.v $out/sim.log

# stitched netlist and the length of each chain, traced from pad to pad
DB=$db OUT=$out openroad -no_init -no_splash -threads 4 -exit scripts/scan_netlist.tcl > $out/netlist.log 2>&1
status=$?
grep -E '^(FAIL|chain lengths)' $out/netlist.log
[ $status -eq 0 ] && [ -r $out/chains.txt ] || fail "no netlist or chain lengths from $db, see $out/netlist.log"
read -r -a lengths < $out/chains.txt
[ ${#lengths[@]} -eq 5 ] || fail "expected 5 chain lengths, read '${lengths[*]}'"

# In Icarus the kit's registers lose bits behind a zero-delay clock tree, because a
# register's Q can change before a later leaf's edge arrives. The run-time copy of the
# cell models gives every register output 0.1 ns.
sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' $cells/sg13g2_stdcell.v > $out/cells.v
[ "$(grep -c 'buf #0.1 (Q, int_fwire_IQ)' $out/cells.v)" -gt 0 ] || fail "no register output found in the cell models"

models=($cells/sg13g2_udp.v $out/cells.v $pads/sg13g2_io.v
  $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
for master in $(grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+' $out/netlist.v | sort -u); do
  models+=($srams/$master.v)
done
for model in "${models[@]}"; do
  [ -r "$model" ] || fail "model $model not found"
done

longest=$(printf '%s\n' "${lengths[@]}" | sort -n | tail -1)
cycles=$((longest + 128))
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $out/sim \
  tests/checks/scan_shift_tb.v $out/netlist.v "${models[@]}" > $out/compile.log 2>&1 \
  || fail "compilation failed, see $out/compile.log"
timeout 1500 vvp -n $out/sim +cycles=$cycles > $out/sim.log 2>&1 || fail "simulation failed or timed out, see $out/sim.log"
grep -qx 'SCAN_SHIFT DONE' $out/sim.log || fail "simulation did not finish, see $out/sim.log"

# the delays at which scan_out repeats scan_in, against each chain's length
python3 - "$out/sim.log" "${lengths[@]}" <<'PYTHON'
import re
import sys

log, lengths = sys.argv[1], [int(value) for value in sys.argv[2:]]
streams = {}
for line in open(log):
    match = re.match(r"chain (\d) (in|out) +([01xz]+)$", line.strip())
    if match:
        streams[(int(match.group(1)), match.group(2))] = match.group(3)

failures = []
print(f"{'chain':>5} {'length':>7} {'delay':>12} {'bits compared':>14}  verdict")
for chain, length in enumerate(lengths):
    shifted_in = streams.get((chain, "in"))
    shifted_out = streams.get((chain, "out"))
    if shifted_in is None or shifted_out is None or len(shifted_in) != len(shifted_out):
        failures.append(f"chain {chain} has no shift record")
        continue
    cycles = len(shifted_in)
    delays = [delay for delay in range(cycles - 64)
              if shifted_out[delay:] == shifted_in[:cycles - delay]]
    compared = cycles - length
    ok = delays == [length]
    print(f"{chain:>5} {length:>7} {','.join(map(str, delays)) or 'none':>12} {compared:>14}  {'ok' if ok else 'FAIL'}")
    if not ok:
        failures.append(f"chain {chain} of {length} registers repeats scan_in at delay {delays or 'none'}")

if failures:
    print("FAIL scan_shift: " + "; ".join(failures))
    sys.exit(1)
print("PASS scan_shift: chains of " + ", ".join(map(str, lengths)) + " registers each shift through in exactly their length")
PYTHON
