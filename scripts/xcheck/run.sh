#!/bin/sh
# Four-state reset check of the top's RTL: scripts/xcheck/run.sh OUT SEED [ROOT], ROOT holding design.json

if [ $# -lt 2 ]; then
  echo "usage: $0 OUT SEED [ROOT]"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
out=$1
seed=$2
root=$(cd "${3:-$here/../..}" && pwd)
limit=${XCHECK_SECONDS:-600}

fail() {
  echo "$1"
  echo "XCHECK FAIL"
  exit 1
}

[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN does not name the simulator (make xcheck sets it)"
mkdir -p "$out" || fail "cannot make $out"

# Sources from the design description, then the cell and macro models
python3 - "$root" "$out" "$here/xcheck_tb.sv" <<'PYTHON' || fail "cannot read $root/design.json"
import json, sys
from pathlib import Path
root, out, bench = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
design = json.loads((root / "design.json").read_text())
files = [str(root / name) for name in design["files"]]
files += [str(path) for path in sorted((root / "tb/models").glob("*.sv"))]
files += [f"+incdir+{root / name}" for name in design["inc"]]
files.append(bench)
(out / "files.f").write_text("\n".join(files) + "\n")
periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
(out / "plusargs").write_text(f"+clk_period_ns={periods['clk']} +hclk_period_ns={periods['hclk']}\n")
PYTHON

# Simulation, four-state from its start
# Only a printed pass counts, so a crash or a time-out fails.
start=$(date +%s)
timeout "$limit" $SIM_RUN -f "$out/files.f" --top xcheck_tb "+seed=$seed" $(cat "$out/plusargs") > "$out/sim.log" 2>&1
status=$?
grep -vE "warning:" "$out/sim.log"
echo "simulation: $(( $(date +%s) - start )) s, exit $status, log in $out/sim.log"
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$out/sim.log"; then
  echo "XCHECK FAIL"
  exit 1
fi
