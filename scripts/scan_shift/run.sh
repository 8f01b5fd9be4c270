#!/bin/sh
# Scan shift of one level: scripts/scan_shift/run.sh OUT SEED OPTIONS..., the options as scan_chains.py takes them

if [ $# -lt 2 ]; then
  echo "usage: $0 OUT SEED --top MODULE --netlist FILE ... (see scan_chains.py --help)"
  exit 2
fi
out=$1
seed=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
limit=${SCAN_SHIFT_SECONDS:-600}

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN does not name the simulator (make scan-shift sets it)"
mkdir -p "$out" || fail "cannot make $out"

# Chains and simulation files
python3 "$here/scan_chains.py" --out "$out" --bench "$here/scan_shift_tb.sv" "$@" 2>&1 \
  || fail "the chain trace failed"

# Simulation
# Only a printed pass counts, so a crash or a time-out fails.
start=$(date +%s)
timeout "$limit" $SIM_RUN -f "$out/files.f" --top scan_shift_tb "+seed=$seed" > "$out/sim.log" 2>&1
status=$?
grep -E "^(chain|SCAN|ERROR)" "$out/sim.log"
echo "simulation: $(( $(date +%s) - start )) s, exit $status, log in $out/sim.log"
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$out/sim.log"; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
